# thermal_ctx placed timing, the slack at each bank's ports, and the spine's
# congestion after global routing

source flow/thermal_ctx/load.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

proc timing_summary {file} {
    with_output_to_variable text {
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
    }
    puts -nonewline $text
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# placement estimate
estimate_parasitics -placement
timing_summary $reports/placed_summary.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/placed_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pin net} -digits 1 \
    > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

# bank ports
source flow/thermal_ctx/bank_ports.tcl
report_bank_ports $reports/bank_ports.rpt slow

# spine congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
timing_summary $reports/routed_summary.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/routed_ends.rpt
