# Setup slack at every register's data pin of one level, on sign-off's
# parasitics at SS: the share of endpoints with at least each given slack

source flow/$::env(LEVEL)/load.tcl
source flow/$::env(LEVEL)/timing.tcl

read_spef $::env(SPEF_IN)
set ::flow_scan_free 0
read_sdc_with_tree

set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]
set slacks {}
foreach pin $pins {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    lappend slacks $slack
}
set total [llength $slacks]
if {$total == 0} {
    error "endpoint slack: no timed register input"
}
puts [format "%s: %d timed register inputs at SS, worst %.1f ps" $::env(LEVEL) $total [tcl::mathfunc::min {*}$slacks]]
foreach limit $::env(SLACK_LIMITS) {
    set count 0
    foreach slack $slacks {
        if {$slack >= $limit} {
            incr count
        }
    }
    puts [format "  %d of %d (%.1f%%) have at least %s ps of setup slack" $count $total [expr {100.0 * $count / $total}] $limit]
}
