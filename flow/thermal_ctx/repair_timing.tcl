# thermal_ctx setup repair at the slow corner

source flow/thermal_ctx/load.tcl

estimate_parasitics -placement

# Hold waits for the clock tree, because it is read here against ideal clocks.
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
