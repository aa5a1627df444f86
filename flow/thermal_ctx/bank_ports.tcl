# Setup slack at every bank's ports
#
# For each bank and interface: the worst setup slack at its pins, and the time
# that the top's side of the path takes. At a bank input that is the arrival
# at the pin, and at an output the rest of the cycle after the pin, up to the
# capturing register's setup. Both count from the mean clock arrival at the
# top's registers and are read against the 600 ps that the bank's constraints
# leave outside the bank.

# interfaces of the bank and their pins
set ::bank_port_interfaces {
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

proc report_bank_ports {file corner} {
    set mean [mean_clock_arrival clk $corner]
    set period [expr {1000.0 - 30.0}]
    set table [open $file w]
    puts $table [format "mean clock arrival at the top's registers: %.1f ps" $mean]
    puts $table [format "%-8s %-10s %-3s %9s %9s %8s" bank interface dir slack_ps top_ps pin_x_um]
    foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]] {
        foreach {interface direction patterns} $::bank_port_interfaces {
            set worst_slack ""
            set worst_top ""
            set xs {}
            foreach pattern $patterns {
                foreach pin [get_pins -quiet $bank/$pattern] {
                    set slack [get_property $pin slack_max]
                    set arrival [worst_arrival $pin]
                    if {$slack eq "" || $arrival eq "" || abs($slack) > 1e20} continue
                    if {$direction eq "in"} {
                        set top [expr {$arrival - $mean}]
                    } else {
                        set top [expr {$period + $mean - $slack - $arrival}]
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
}

# Hold-side times at every bank's ports
#
# For each bank and interface, at the fast corner: at an input the earliest
# arrival at the pin, and at an output the output delay (-min) that would give
# the bank's own hold check the slack that the flat path has. Both count from
# the mean clock arrival at the top's registers, as the bank's -min delays do.

proc earliest_arrival {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    expr {min($rise, $fall)}
}

proc report_bank_port_holds {file corner} {
    set mean [mean_clock_arrival clk $corner]
    set table [open $file w]
    puts $table [format "mean clock arrival at the top's registers: %.1f ps" $mean]
    puts $table [format "%-8s %-10s %-3s %9s %9s" bank interface dir slack_ps top_min_ps]
    foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]] {
        foreach {interface direction patterns} $::bank_port_interfaces {
            set worst_slack ""
            set least_top ""
            foreach pattern $patterns {
                foreach pin [get_pins -quiet $bank/$pattern] {
                    set slack [get_property $pin slack_min]
                    set arrival [earliest_arrival $pin]
                    if {$slack eq "" || $arrival eq "" || abs($slack) > 1e20} continue
                    if {$direction eq "in"} {
                        set top [expr {$arrival - $mean}]
                    } else {
                        set top [expr {$slack - ($arrival - $mean)}]
                    }
                    if {$worst_slack eq "" || $slack < $worst_slack} {
                        set worst_slack $slack
                    }
                    if {$least_top eq "" || $top < $least_top} {
                        set least_top $top
                    }
                }
            }
            if {$worst_slack eq ""} {
                puts $table [format "%-8s %-10s %-3s %9s %9s" $bank $interface $direction untimed -]
                continue
            }
            puts $table [format "%-8s %-10s %-3s %9.1f %9.1f" $bank $interface $direction $worst_slack $least_top]
        }
    }
    close $table
}
