# thermal_ctx global placement, with the scan chains stitched between two passes

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/layers.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_def $::env(RESULTS_DIR)/3_1_place_gp_first.def

# The stitch follows the first placement, and the second pass places the
# chains' wires with the rest.
source flow/thermal_ctx/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_def $::env(DEF_OUT)
