# Stream a routed block to GDS with its standard cells kept as instances
#
# klayout -zz -r flow/common/stream_gds.py -rd def=IN.def -rd out=OUT.gds -rd lyt=PLATFORM.lyt
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd empty=REGEX

import re
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so every LEF
# is given here by its full path instead, or the vias would be lost.
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# The SRAMs have no layout in the kit. Their cells stay empty, so the GDS holds
# their placement and the wires to their pins but nothing of their LEF.
unlaid = re.compile(empty)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and unlaid.fullmatch(cell.name):
        cell.clear()

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and not unlaid.fullmatch(cell.name))
if missing:
    raise RuntimeError("cells without a layout: " + ", ".join(missing[:10]))

# No dates in the library and cell headers, so that the same layout streams to
# the same bytes, and a level's GDS is the file that its sign-off judged.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells")
