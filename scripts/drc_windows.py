"""Count the windows that sign-off's sampled DRC runs covered on a die.

Sign-off splits the die into a grid of windows of about 10 um (the die's
width and height over their number of whole 10 um steps, rounded up) and
checks a sample of them. Each run folder keeps the windows it checked as
drc/window*.gds. A window is placed by the middle of the shapes that were cut
to it. Two neighbours can fall on one place, so the union over several runs is
a lower bound of the coverage.

Usage: drc_windows.py [--region X0,Y0,X1,Y1] DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...

With --region, it also lists every window that overlaps the region (in um)
and the runs that checked it.
"""
import glob
import math
import sys

import klayout.db as db

STEP_UM = 10.0


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Supply straps, rows and the die's outline are kept whole in every
    # window, so only the layers whose shapes were cut to the window count.
    box = None
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec(layer))
        if shapes.is_empty():
            continue
        extent = shapes.bbox().to_dtype(layout.dbu)
        if extent.width() > 2 * STEP_UM or extent.height() > 2 * STEP_UM:
            continue
        box = extent if box is None else box + extent
    if box is None or box.empty():
        sys.exit("FAIL drc_windows: no cut shapes place " + path)
    middle = box.center()
    return (math.floor(middle.x / pitch_x), math.floor(middle.y / pitch_y))


def main():
    arguments = sys.argv[1:]
    region = None
    if arguments[:1] == ["--region"]:
        region = [float(value) for value in arguments[1].split(",")]
        arguments = arguments[2:]
    width, height = float(arguments[0]), float(arguments[1])
    columns, rows = math.ceil(width / STEP_UM), math.ceil(height / STEP_UM)
    pitch_x, pitch_y = width / columns, height / rows
    union = set()
    runs = []
    for folder in arguments[2:]:
        files = sorted(glob.glob(folder + "/drc/window*.gds"))
        if not files:
            sys.exit("FAIL drc_windows: no window layouts in " + folder)
        mine = {window_of(path, pitch_x, pitch_y) for path in files}
        print("%s: %d windows on %d places, %d of them not in the runs before"
              % (folder, len(files), len(mine), len(mine - union)))
        union |= mine
        runs.append((folder, mine))
    total = columns * rows
    print("together: at least %d of the die's %d windows (%.1f%%)" % (len(union), total, 100.0 * len(union) / total))
    if region:
        x0, y0, x1, y1 = region
        for column in range(math.floor(x0 / pitch_x), math.floor(x1 / pitch_x) + 1):
            for row in range(math.floor(y0 / pitch_y), math.floor(y1 / pitch_y) + 1):
                checked = [folder for folder, mine in runs if (column, row) in mine]
                print("window (%d, %d) at %.1f to %.1f um, %.1f to %.1f um: %s"
                      % (column, row, column * pitch_x, (column + 1) * pitch_x, row * pitch_y, (row + 1) * pitch_y,
                         ", ".join(checked) if checked else "not checked"))


main()
