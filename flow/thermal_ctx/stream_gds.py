# Stream the routed top to GDS with its standard cells and banks kept as instances
#
# klayout -zz -r flow/thermal_ctx/stream_gds.py -rd def=IN.def -rd out=OUT.gds -rd lyt=PLATFORM.lyt
#   -rd lefs="TECH.lef CELLS.lef BANK.lef" -rd cells="CELLS.gds ..." -rd banks="BANK.gds"

import re
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# Every LEF by its full path, since the technology file names them relative
# to the DEF's folder and the vias would be lost.
config.lef_files = lefs.split()
config.macro_layout_files = cells.split() + banks.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# The bank's GDS brings its own copies of the kit's cells, which the reader
# renames (INVx1_ASAP7_75t_R$1). Each copy is replaced by the kit's cell, so
# that every standard cell has one layout under its own name.
copies = {}
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if match and layout.has_cell(match.group(1)):
        original = layout.cell(match.group(1))
        if cell.bbox() != original.bbox():
            raise RuntimeError(f"{cell.name} differs from {original.name}")
        copies[cell.cell_index()] = original.cell_index()
parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in list(layout.cell(parent).each_inst()):
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    layout.delete_cell(index)

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and not cell.name.startswith("fakeram"))
if missing:
    raise RuntimeError("cells without a layout: " + ", ".join(missing[:10]))
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    raise RuntimeError("cells left under a second name: " + ", ".join(renamed[:10]))

# No dates in the library and cell headers, so that the same layout streams to
# the same bytes, and a level's GDS is the file that its sign-off judged.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells, {len(copies)} copies of kit cells merged")
