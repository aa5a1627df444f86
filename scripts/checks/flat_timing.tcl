# Flat timing of the top with its eight banks, one mode and corner a session

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design -hier thermal_ctx

set banks {}
for {set index 0} {$index < 8} {incr index} {
    set bank u_bank$index
    if {[get_cells -quiet $bank] eq ""} {
        error "no bank instance $bank in the top's netlist"
    }
    lappend banks $bank
}

# clocks
# Until the top has its clock tree, the clock is ideal at both levels. That
# stands for the balanced tree that the top will build, but it leaves out the
# skew inside the banks.
set source [open $::env(TOP_SPEF).source]
set top_source [read $source]
close $source
if {![regexp {clock_tree (\d)} $top_source -> top_tree]} {
    error "cannot read $::env(TOP_SPEF).source"
}
set ::clock_tree_built $top_tree
read_sdc $::env(SDC_FILE)
if {$top_tree} {
    set_propagated_clock [all_clocks]
    set clocking "propagated through both levels"
} else {
    set clocking "ideal at both levels, since the top has no tree yet"
}

# parasitics of both levels
read_spef $::env(TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
}
report_parasitic_annotation -report_unannotated

set mode $::env(MODE)
set corner $::env(CORNER)
set setup_ps [expr {[sta::time_ui_sta [worst_slack -max]] * 1e12}]
set hold_ps [expr {[sta::time_ui_sta [worst_slack -min]] * 1e12}]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

# slack at every bank port
# A path through an input port ends on its loads inside the bank, and a path
# through an output port on its loads in the top, so the port's slack is the
# worst slack at those load pins.
proc pin_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {$value eq "INF" || $value eq "" || [string match *inf* [string tolower $value]]} continue
        set value [expr {[sta::time_ui_sta $value] * 1e12}]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

set out [open $::env(SLACK_OUT) w]
puts $out "instance,port,direction,mode,corner,setup_ps,hold_ps"
set ports 0
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        set port [string range [get_full_name $pin] [string length $bank/] end]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set net [get_nets -quiet $bank/$port]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        set loads {}
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == input"]
        }
        set setup [pin_slack $loads max]
        set hold [pin_slack $loads min]
        puts $out [format "%s,%s,%s,%s,%s,%s,%s" $bank $port $direction $mode $corner \
            [expr {$setup eq "" ? "" : [format %.1f $setup]}] [expr {$hold eq "" ? "" : [format %.1f $hold]}]]
        incr ports
    }
}
close $out

puts [format "RESULT flat %s %s: setup %.1f ps, hold %.1f ps, %d bank pins, clock %s, top parasitics %s" \
    $mode $corner $setup_ps $hold_ps $ports $clocking [string trim [lindex [split $top_source "\n"] 0]]]
