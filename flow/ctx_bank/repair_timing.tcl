# ctx_bank setup repair at the slow corner, then placed timing

source flow/ctx_bank/load.tcl

estimate_parasitics -placement

# Hold waits for the clock tree, because it is read here against ideal clocks.
repair_timing -setup
detailed_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
group_path -name from_ports -from [all_inputs]
group_path -name to_ports -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells by threshold flavour, against the specification's 25% for SLVT
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
dict for {flavour count} $flavours {
    puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
