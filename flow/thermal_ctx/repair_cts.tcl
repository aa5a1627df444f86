# thermal_ctx timing repair behind the clock tree, at the slow and fast corners

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

estimate_parasitics -placement
read_sdc_with_tree
source flow/thermal_ctx/budget_guard.tcl
set_dont_use $repair_dont_use
unset_dont_use $hold_delay_cells
eval $repair_behind_tree_settings

repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
buffer_bare_ports $port_buffer
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
