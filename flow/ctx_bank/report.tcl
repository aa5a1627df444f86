# ctx_bank routed timing on extracted wires, one mode a session, and the
# slack and inside delay at every port

source flow/ctx_bank/load.tcl
source flow/ctx_bank/timing.tcl

set mode $::env(MODE)
set spef [file dirname $::env(DB_IN)]/reports/$mode.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The report holds scan_en as sign-off does, where the layout stages left it free.
set ::flow_scan_free 0
read_sdc_with_tree
puts "mode $mode"
report_stage_timing

# Each port's worst bit, timed from the port to its first register or from
# its last register to the port. The inside delay runs from the port's
# arrival, or from the launching register's clock pin, to the end point.
if {[info exists ::env(PORT_REPORT)]} {
    set out [open $::env(PORT_REPORT) w]
    puts $out [format "%-16s %-4s %-6s %9s %9s %9s" port dir corner slack_ps inside_ps endpoint]
    set buses {}
    foreach port [get_ports -filter "direction == input || direction == output" *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        dict lappend buses [regsub {\[\d+\]$} $name ""] $port
    }
    foreach bus [lsort [dict keys $buses]] {
        set ports [dict get $buses $bus]
        set direction [get_property [lindex $ports 0] direction]
        foreach corner {slow fast} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
            }
            if {![llength $ends]} {
                puts $out [format "%-16s %-4s %-6s %9s %9s %s" $bus [string range $direction 0 2] $corner - - "no constrained path"]
                continue
            }
            set worst [lindex $ends 0]
            set points [$worst points]
            set start [[lindex $points 0] arrival]
            set inside [expr {([$worst data_arrival_time] - $start) * 1e12}]
            set endpoint [get_full_name [$worst pin]]
            if {$direction ne "input"} {
                set endpoint [get_full_name [[lindex $points 0] pin]]
            }
            puts $out [format "%-16s %-4s %-6s %9.1f %9.1f %s" $bus [string range $direction 0 2] $corner \
                [expr {[$worst slack] * 1e12}] $inside $endpoint]
        }
    }
    close $out
}
