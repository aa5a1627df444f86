# Constraints behind a built tree, and the timing reports of the stages from
# the clock tree on

# The port budgets count from the mean arrival at the registers, which
# at_mean_arrival can measure only once the clocks are propagated.
proc read_sdc_with_tree {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Clock arrival at each bank's clock pin, plus the bank's own insertion, set
# against the mean arrival at the top's registers. The bank's insertion is
# taken midway between the earliest and latest register that its view gives.
proc report_bank_clocks {corner} {
    set top_mean [mean_clock_arrival clk $corner]
    puts [format "corner %s: mean clock arrival at the top's registers %.1f ps" $corner $top_mean]
    foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]] {
        set pin $bank/clk
        set arrival [pin_arrival $pin $corner]
        set inside [bank_insertion $pin $corner]
        puts [format "  %-14s pin %6.1f ps  bank %6.1f ps  registers %6.1f ps  against the top %+6.1f ps" \
            $pin $arrival $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $top_mean}]]
    }
}

proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 [get_pins $pin]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

# The clock tree path tables of the bank's clock pin, read from its Liberty
# view and taken at the slew that the pin sees
proc bank_insertion {pin corner} {
    set library [lindex $::env([expr {$corner eq "fast" ? "FAST_LIB_FILES" : "LIB_FILES"}]) end]
    set channel [open $library]
    set text [read $channel]
    close $channel
    set slew [get_property [get_pins $pin] slew_max]
    set sum 0.0
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$at < 0} {
            error "$library has no ${side}_clock_tree_path"
        }
        regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values
        set at [string first "lu_table_template($template)" $text]
        regexp -start $at {index_1\("([^"]+)"\)} $text -> index
        set sum [expr {$sum + [interpolate [split $index ,] [split $values ,] $slew]}]
    }
    expr {$sum / 2}
}

proc interpolate {xs ys x} {
    for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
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
        report_bank_clocks $corner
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

# A buffer at every port
# Setup repair can take out the buffer that buffer_ports put at a port, and
# sign-off wants a buffer or inverter alone at each port that switches. Such
# a port gets a new buffer right behind it (an input) or ahead of it (an
# output). Tied outputs do not switch and keep their tie cell.
proc buffer_bare_ports {buffer_cell} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk"} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[regexp {^(BUF|INV|TIE)} [$master getName]]} continue
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
        puts "port $name had no buffer of its own"
        incr count
    }
    puts "buffered $count bare ports"
}
