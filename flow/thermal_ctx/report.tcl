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
# For each bank and interface: the worst setup slack at its pins, and the time
# that the top's side of the path takes. At a bank input that is the arrival
# at the pin; at an output it is the rest of the cycle after the pin, up to
# the capturing register's setup. Both are read against the 600 ps that the
# bank's constraints leave outside the bank.
set period [expr {1000.0 - 30.0}]
set interfaces {
    request    in  {req_valid req_op req_key* req_tag* req_set* req_btag*}
    req_credit out {req_credit}
    response   out {rsp_valid rsp_tag* rsp_status* rsp_frame* rsp_flags*}
    rsp_credit in  {rsp_credit}
    read       out {ar_valid ar_walk* ar_addr*}
    ar_credit  in  {ar_credit}
    fill       in  {fill_valid fill_walk* fill_resp* fill_data*}
    config     in  {cfg_base* cfg_chain_limit* cfg_clear}
    reset      in  {rst_n}
    scan_in    in  {scan_in*}
    scan_out   out {scan_out*}
}
proc worst_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    expr {max($rise, $fall)}
}

set table [open $reports/bank_ports.rpt w]
puts $table [format "%-8s %-10s %-3s %9s %9s %8s" bank interface dir slack_ps top_ps pin_x_um]
foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]] {
    foreach {interface direction patterns} $interfaces {
        set worst_slack ""
        set worst_top ""
        set xs {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $bank/$pattern] {
                set slack [get_property $pin slack_max]
                set arrival [worst_arrival $pin]
                if {$slack eq "" || $arrival eq "" || abs($slack) > 1e20} continue
                if {$direction eq "in"} {
                    set top $arrival
                } else {
                    set top [expr {$period - $slack - $arrival}]
                }
                if {$worst_slack eq "" || $slack < $worst_slack} {
                    set worst_slack $slack
                }
                if {$worst_top eq "" || $top > $worst_top} {
                    set worst_top $top
                }
                set location [[sta::sta_to_db_pin $pin] getBBox]
                lappend xs [expr {([$location xMin] + [$location xMax]) / 2}]
            }
        }
        if {$worst_slack eq ""} {
            puts $table [format "%-8s %-10s %-3s %9s %9s %8s" $bank $interface $direction untimed - -]
            continue
        }
        set middle [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
        puts $table [format "%-8s %-10s %-3s %9.1f %9.1f %8.1f" $bank $interface $direction $worst_slack $worst_top $middle]
    }
}
close $table

# spine congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
timing_summary $reports/routed_summary.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/routed_ends.rpt
