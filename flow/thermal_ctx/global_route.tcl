# thermal_ctx global route, repair on its wires, and antennas

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

estimate_parasitics -placement
read_sdc_with_tree
source flow/thermal_ctx/budget_guard.tcl
set_dont_use $repair_dont_use
unset_dont_use $hold_delay_cells
eval $repair_behind_tree_settings

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file dirname $::env(DEF_OUT)]/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# Hold is repaired on placement estimates. On the global routes the trunk's
# stages came out up to 20 ps slower than extracted, and unevenly, so that a
# port path into the fill registers read 25.7 ps of hold slack where sign-off
# found -3.9 ps, against -8.0 ps on placement estimates.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
estimate_parasitics -global_routing
buffer_bare_ports $port_buffer
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

repair_antennas
check_antennas

estimate_parasitics -global_routing
report_stage_timing

global_connect
write_db [file rootname $::env(DEF_OUT)].odb
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
