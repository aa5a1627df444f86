# ctx_bank global placement and scan stitch

source flow/ctx_bank/load.tcl
source flow/common/scan_stitch.tcl

# The first placement only gives the flops their places for the stitch.
global_placement -density $place_density -skip_io
stitch_scan_chains scan_in scan_out $scan_max_length

# Every endpoint, the scan inputs included, must be constrained from here on.
if {![check_setup -verbose]} {
    error "check_setup: the constraints leave paths untimed"
}

global_placement -density $place_density -timing_driven -routability_driven -incremental

# Spare groups go in on the final global places, so that the registers they
# serve stay where they were measured. Legalization makes room for them.
place_spare_groups
protect_spares

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
