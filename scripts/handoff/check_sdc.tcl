# A written hand-off SDC against the constraints it came from, on the routed layout

set tolerance $::env(TOLERANCE_PS)
set label "$::env(LEVEL) $::env(MODE) $::env(CORNER)"
set failures {}

# The file must read without this machine's installation.
set channel [open $::env(SDC_FILE)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp {/opt/} $line]} {
        lappend failures "line $number reads another file: $line"
    }
}
close $channel

source scripts/handoff/load.tcl
read_sdc $::env(SDC_FILE)

set channel [open $::env(FIGURES_IN)]
set expected [read $channel]
close $channel
set figures [timing_figures]

# A port without a timed path has the slack INF.
proc difference {left right} {
    if {$left eq $right} {
        return 0.0
    }
    if {[string is double -strict $left] && [string is double -strict $right]} {
        return [expr {abs($left - $right)}]
    }
    return Inf
}

# worst slack of the whole design
foreach check {setup hold} {
    set source [dict get $expected $check]
    set written [dict get $figures $check]
    puts [format "%s worst %s slack: %.3f ps from the constraints, %.3f ps from the written SDC" \
        $label $check $source $written]
    if {[difference $source $written] > $tolerance} {
        lappend failures [format "worst %s slack differs by %.3f ps" $check [difference $source $written]]
    }
}

# worst slack at each port
set largest {setup 0.0 hold 0.0}
set ports [dict get $expected port]
foreach name [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $figures port $name]} {
        lappend failures "port $name is missing"
        continue
    }
    foreach check {setup hold} source [dict get $ports $name] written [dict get $figures port $name] {
        set gap [difference $source $written]
        if {$gap > [dict get $largest $check]} {
            dict set largest $check $gap
        }
        if {$gap > $tolerance} {
            lappend failures [format "%s slack at %s: %s ps from the constraints, %s ps from the written SDC" \
                $check $name $source $written]
        }
    }
}
puts [format "%s ports: %d compared, largest difference %.3f ps setup and %.3f ps hold" \
    $label [dict size $ports] [dict get $largest setup] [dict get $largest hold]]

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    if {[llength $failures] > 20} {
        puts "  and [expr {[llength $failures] - 20}] more"
    }
    puts "FAIL handoff_sdc: $label, [llength $failures] differences over $tolerance ps"
    exit 1
}
puts "PASS handoff_sdc: $label, within $tolerance ps"
