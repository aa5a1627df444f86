# thermal_ctx global placement and scan stitch

source flow/thermal_ctx/load.tcl

# The first placement only gives the flops their places for the stitch.
global_placement -density $place_density
source flow/thermal_ctx/scan_stitch.tcl

# Every endpoint, the scan ports included, must be constrained from here on.
if {![check_setup -verbose]} {
    error "check_setup: the constraints leave paths untimed"
}

# The spine's long wires get their planned repeaters on the first places of
# their sources, before timing-driven placement repairs the rest.
plan_spine_wires
protect_spine_wires

global_placement -density $place_density -timing_driven -routability_driven -incremental

# Spare groups go in on the final global places, so that the registers they
# serve stay where they were measured. Legalization makes room for them.
place_spare_groups
protect_spares

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
