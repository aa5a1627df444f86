# thermal_ctx clock tree

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

estimate_parasitics -placement

# tree
if {$clock_structure eq "spine"} {
    source flow/thermal_ctx/clock_spine.tcl
} else {
    # The bank clock pins are sinks like the registers. The tree builder takes
    # the bank's insertion from the clock tree path tables of its view and
    # feeds those pins earlier by as much.
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -max_skew $clock_max_skew
    detailed_placement
    check_placement -verbose
}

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
