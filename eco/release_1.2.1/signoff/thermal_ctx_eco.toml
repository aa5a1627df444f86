# thermal_ctx at release 1.2.1: the routed top of release 1.2 with the
# metal-only ECO of eco/, in which EXOKAY is taken as a read error

include = "signoff/thermal_ctx_common.toml"
design = "$design_file"

# The crossed runs swap in another description of the patched copy.
[vars]
design_file = "eco/thermal_ctx.json"

# Equivalence holds the ECO's netlist to the patched RTL, synthesised afresh.
[files]
synth = "build/eco/synth/thermal_ctx.v"
def = "build/eco/top/13_eco.def"
gds = "build/eco/thermal_ctx.gds"

# The start is release 1.2's final layout as make rebuilds it from the
# checkout, as its DEF, which sign-off's own layout tool reads (the database
# of the flow's newer tool has a schema that it cannot). The ECO changes wires
# and vias alone.
[frozen]
start = "build/top/12_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# Spares alone serve the change, so no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches five nets, and the ceiling is twice that, for neighbours
# that the router may take up and lay again (Thermal-CTX specification, Spare
# cells and ECOs).
[[goal]]
figure = "nets_rerouted"
max = 10
