# thermal_ctx release 1.2.1: setup and hold of every path through the spares
# that the ECO joined, on sign-off's parasitics of one corner

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

read_spef $::env(SPEF_IN)
read_sdc_with_tree

# spares whose outputs drive a net, the tie cells aside
set joined {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend joined [$inst getName]
            break
        }
    }
}
if {![llength $joined]} {
    error "eco paths: no spare is joined"
}
puts "joined spares: [join $joined {, }]"

foreach inst $joined {
    set pins [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
    report_checks -through $pins -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
    puts [format "%s %s setup %.1f ps" $::env(CORNER) $inst \
              [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]]
    puts [format "%s %s hold %.1f ps" $::env(CORNER) $inst \
              [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]]
}
