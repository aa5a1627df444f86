# Timing reports and the constraints behind a built tree, shared by the stages
# from the clock tree on

# The port budgets count from the mean arrival at the registers, which
# at_mean_arrival can measure only once the clocks are propagated.
proc read_sdc_with_tree {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc report_stage_timing {} {
    group_path -name from_ports -from [all_inputs]
    group_path -name to_ports -to [all_outputs]
    group_path -name internal -from [all_registers] -to [all_registers]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    foreach corner {slow fast} {
        puts "corner $corner"
        report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
        report_clock_latency -corner $corner -digits 1
        puts [format "mean clock arrival: %.1f ps" [mean_clock_arrival clk $corner]]
    }
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 1 -corner fast -fields {slew} -digits 1
    report_clock_skew -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_vt_share
}

# cells by threshold flavour, against the specification's 25% for SLVT
proc report_vt_share {} {
    set flavours {R 0 L 0 SL 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
            incr cells
        }
    }
    dict for {flavour count} $flavours {
        puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
    }
}
