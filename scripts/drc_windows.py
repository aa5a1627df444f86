"""Count the windows that sign-off's sampled DRC runs covered on a die.

Sign-off splits the die into a grid of windows of about 10 um (the die's
width and height over their number of whole 10 um steps, rounded up) and
checks a sample of them. Each run folder keeps the windows it checked as
drc/window*.gds. A window is placed by the middle of the shapes that were cut
to it. Two neighbours can fall on one place, so the union over several runs is
a lower bound of the coverage.

Usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...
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
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / STEP_UM), math.ceil(height / STEP_UM)
    union = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(folder + "/drc/window*.gds"))
        if not files:
            sys.exit("FAIL drc_windows: no window layouts in " + folder)
        mine = {window_of(path, width / columns, height / rows) for path in files}
        print("%s: %d windows on %d places, %d of them not in the runs before"
              % (folder, len(files), len(mine), len(mine - union)))
        union |= mine
    total = columns * rows
    print("together: at least %d of the die's %d windows (%.1f%%)" % (len(union), total, 100.0 * len(union) / total))


main()
