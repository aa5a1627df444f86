# Stand-alone SDC of one level, mode and corner, written from the constraints

source scripts/handoff/load.tcl

# constraints as sign-off reads them
# Every file that they source is noted, for the header and the budget version.
set sourced {}
rename ::source ::source_file
proc ::source {args} {
    lappend ::sourced [file normalize [lindex $args end]]
    uplevel 1 [list ::source_file {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
rename ::source {}
rename ::source_file ::source

set root [pwd]/
set constraints [list $::env(SDC_FILE)]
foreach file $sourced {
    set name [string range $file [string length $root] end]
    if {[string first $root $file] == 0 && $name ni $constraints} {
        lappend constraints $name
    }
}

# port budget version
# Version N is sourced from budget_N.tcl. Constraints that source no such file
# carry the first version inline.
set budget ""
if {[info exists ::env(PORT_BUDGET)]} {
    set version 1
    foreach file $constraints {
        regexp {budget_(\d+)\.tcl$} $file -> version
    }
    set budget ", $::env(PORT_BUDGET) port budget version $version"
}

# figures for the comparison with the written SDC
set figures [timing_figures]
set channel [open $::env(FIGURES_OUT) w]
puts $channel $figures
close $channel
puts [format "worst setup slack %.3f ps, worst hold slack %.3f ps" [dict get $figures setup] [dict get $figures hold]]

# the constraints as resolved on this layout
set partial $::env(SDC_OUT).partial
write_sdc -digits 6 $partial
set channel [open $partial]
set body [read $channel]
close $channel
file delete $partial

# reference pins of the port delays, and where the clock reaches them
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
set notes {}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    with_output_to_variable text {
        report_arrival -digits 1 [get_pins $pin]
    }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend notes [format "# Port delays count from %s, where the clock's rising edge arrives at %s ps early and %s ps late." \
        $pin $early $late]
}
set mean [mean_clock_arrival clk]
puts [format "mean clock arrival at the registers %.1f ps" $mean]
puts [join $notes \n]
report_clock_latency -digits 1

set channel [open $::env(SDC_OUT) w]
set origin [lindex $constraints 0]
if {[llength $constraints] > 1} {
    append origin " (with [join [lmap file [lrange $constraints 1 end] {file tail $file}] {, }])"
}
puts $channel [format "# Written by scripts/handoff/write_sdc.tcl from %s for %s mode at the %s corner%s." \
    $origin $::env(MODE) $::env(CORNER) $budget]
puts $channel [format "# The mean clock arrival at the registers is %.1f ps on the routed layout." $mean]
if {[llength $notes]} {
    puts $channel [join $notes \n]
}
puts -nonewline $channel $body
close $channel
