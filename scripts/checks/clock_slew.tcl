# Slew at every pin of the clock tree, one corner and mode a session

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[string match *.odb $::env(LAYOUT_IN)]} {
    read_db $::env(LAYOUT_IN)
} else {
    read_def $::env(LAYOUT_IN)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics $::env(SPEF)]

# The SDC's own clock-path limit binds at every corner. Without one, the
# sign-off limit at the typical corner applies and the other corners are
# measured only. A sourced file is read where it is sourced, so that a later
# limit overrides an earlier one, as it does in the SDC itself.
set limit_ps ""
proc read_limit {sdc} {
    upvar #0 limit_ps limit_ps limit_from limit_from
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
            set limit_ps $value
            set limit_from "set_max_transition -clock_path in [file tail $sdc]"
        }
        # files that this one sources, beside it or from the project's root
        if {[regexp {^\s*source\s} $line]} {
            foreach name [regexp -all -inline {[\w./-]+\.sdc} $line] {
                foreach candidate [list [file join [file dirname $sdc] [file tail $name]] $name] {
                    if {[file exists $candidate]} {
                        read_limit $candidate
                        break
                    }
                }
            }
        }
    }
}
read_limit $::env(SDC_FILE)
if {$limit_ps eq "" && $::env(CORNER) eq "TT"} {
    set limit_ps $::env(DEFAULT_LIMIT_PS)
    set limit_from "the sign-off limit at the typical corner"
}

# Walk the tree from the clock port through buffers, inverters and clock
# gates. Every other cell on a clock net is a sink (flops and SRAMs).
set block [ord::get_db_block]
set pending {}
foreach port [get_ports $::env(CLOCK_PORT)] {
    lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
set rows {}
set seen [dict create]
set sinks 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend rows [list $pin $master driver]
            continue
        }
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            lappend rows [list $pin $master tree]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            lappend rows [list $pin $master sink]
            incr sinks
        }
    }
}
if {$sinks == 0} {
    error "no clock sink found behind port $::env(CLOCK_PORT)"
}

set out [open $::env(SLEW_OUT) w]
puts $out "pin,cell,role,slew_ps"
set worst_ps 0.0
set worst_pin ""
set over 0
foreach row $rows {
    lassign $row name master role
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "the timer has no pin $name"
    }
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    puts $out [format "%s,%s,%s,%.1f" $name $master $role $slew]
    if {$slew > $worst_ps} {
        set worst_ps $slew
        set worst_pin $name
    }
    if {$limit_ps ne "" && $slew > $limit_ps} {
        incr over
    }
}
close $out

set corner $::env(CORNER)
set mode $::env(MODE)
set pins [llength $rows]
if {$limit_ps eq ""} {
    puts [format "MEASURED clock_slew %s %s: %.1f ps worst at %s, %d pins, %d sinks, no limit at this corner, parasitics %s" \
        $mode $corner $worst_ps $worst_pin $pins $sinks $parasitics]
} elseif {$over} {
    puts [format "FAIL clock_slew %s %s: %.1f ps worst at %s, %d of %d pins over %.0f ps (%s), parasitics %s" \
        $mode $corner $worst_ps $worst_pin $over $pins $limit_ps $limit_from $parasitics]
    exit 1
} else {
    puts [format "PASS clock_slew %s %s: %.1f ps worst at %s, %d pins, %d sinks, limit %.0f ps (%s), parasitics %s" \
        $mode $corner $worst_ps $worst_pin $pins $sinks $limit_ps $limit_from $parasitics]
}
