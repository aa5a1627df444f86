# Power of one window by level and cell kind, and the state of every clock gate

source [file join [file dirname [info script]] .. checks power.tcl]

# one PART line in mW for a list of cells
# Every cell of the list must come back as one line of the report.
proc sum_power {part kind cells} {
    with_output_to_variable report {
        report_power -instances $cells -digits 9
    }
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    set total 0.0
    set count 0
    foreach line [split $report "\n"] {
        if {[scan $line "%e %e %e %e %s" cell_internal cell_switching cell_leakage cell_total name] == 5} {
            set internal [expr {$internal + $cell_internal}]
            set switching [expr {$switching + $cell_switching}]
            set leakage [expr {$leakage + $cell_leakage}]
            set total [expr {$total + $cell_total}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        error "report_power gave $count lines for the $kind cells of $part, not [llength $cells]"
    }
    puts [format "PART %s %s %s %d %.6f %.6f %.6f %.6f" $::window $part $kind $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# banks and the top's own cells
# Fill cells carry no Liberty view and draw nothing.
set banks [get_cells -filter {is_hierarchical == true} u_bank*]
if {[llength $banks] != 8} {
    error "the top holds [llength $banks] bank instances, not 8"
}
foreach bank $banks {
    set name [get_full_name $bank]
    set bank_cells($name) [get_cells -filter {ref_name !~ FILLER* && is_memory == false} $name/*]
    sum_power $name std $bank_cells($name)
    sum_power $name sram [get_cells -filter {is_memory == true} $name/*]
}
set top_cells [get_cells -filter {is_hierarchical == false && full_name !~ u_bank?/* && ref_name !~ FILLER* && is_memory == false} *]
sum_power top std $top_cells
set own_srams [get_cells -quiet -filter {is_hierarchical == false && full_name !~ u_bank?/* && is_memory == true} *]
if {[llength $own_srams] > 0} {
    sum_power top sram $own_srams
} else {
    puts [format "PART %s top sram 0 0 0 0 0" $window]
}

# highest cells of the first bank and of the top
report_power -instances $bank_cells(u_bank0) -highest_power_instances 12 -digits 6
report_power -instances $top_cells -highest_power_instances 12 -digits 6

# clock gates
# The gated clock's transition density against the clock port's gives the share
# of cycles in which the gate passed the clock.
lassign [get_property [get_ports clk] activity] clock_density clock_duty clock_origin
puts "CLOCK $window $clock_density $clock_origin"
foreach gate [get_cells -hierarchical -filter {is_clock_gate == true} *] {
    set enable ""
    set gated ""
    foreach pin [get_pins -of_objects $gate] {
        switch [get_property $pin name] {
            ENA {set enable [get_property $pin activity]}
            GCLK {set gated [get_property $pin activity]}
        }
    }
    if {$enable eq "" || $gated eq ""} {
        error "clock gate [get_full_name $gate] has no ENA or GCLK pin"
    }
    puts "GATE $window [get_full_name $gate] [lindex $enable 0] [lindex $enable 1] [lindex $enable 2] [lindex $gated 0] [lindex $gated 2]"
}
