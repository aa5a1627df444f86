# thermal_ctx clock tree

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

estimate_parasitics -placement

# tree
source flow/thermal_ctx/clock_spine.tcl

# tree report
estimate_parasitics -placement
read_sdc_with_tree
report_clock_skew -digits 1
report_clock_skew -digits 1 -include_internal_latency
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_bank_clocks $corner
}

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
