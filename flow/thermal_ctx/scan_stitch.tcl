# Scan chains of the top, stitched by location after the first placement
#
# The flops are cut by height into two bands per chain, with equal counts. A
# chain runs east along its lower band and back west along the upper one, so
# that it starts and ends at the west edge, where its ports are. The chains of
# the banks are wired to their own ports in the netlist and are not touched.

set block [ord::get_db_block]

# the top's own chain ports
# In the netlist these scan inputs are read by nothing and these scan outputs
# are constant 0, from a tie cell, possibly through buffers. Bank chains may
# have buffers by now as well, so the ports are told apart by that and not by
# the cells they reach.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc tied_low {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc free_scan_ports {direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^scan_$direction\\\[(\\d+)\\\]$" [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$direction eq "in" && ($net eq "NULL" || ![llength [$net getITerms]])} {
            dict set found $index $bterm
        }
        if {$direction eq "out" && $net ne "NULL" && [tied_low $net]} {
            dict set found $index $bterm
        }
    }
    return $found
}

# Cells that drove a net that is now left without loads, back to the tie cell
proc remove_constant_driver {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads]} {
            return
        }
        set driver [driver_of $net]
        set next [expr {$driver ne "NULL" && [$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set inputs [free_scan_ports in]
set outputs [free_scan_ports out]
if {[lsort -integer [dict keys $inputs]] ne [lsort -integer [dict keys $outputs]]} {
    error "the top's scan inputs ([dict keys $inputs]) and outputs ([dict keys $outputs]) do not pair up"
}
set chains [dict size $inputs]

# flops by height
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > $scan_max_length} {
    error "$count flops in $chains chains give $longest a chain, over $scan_max_length"
}
set planned [expr {($count + $scan_planned_length - 1) / $scan_planned_length}]
if {$planned != $chains} {
    puts "WARNING: $count flops call for $planned chains of $scan_planned_length, and the top has ports for $chains"
}
set flops [lsort -integer -index 1 $flops]

# The ports are taken from south to north, so that chain 0 is the lowest.
set ports {}
dict for {index bterm} $inputs {
    set box [$bterm getBBox]
    lappend ports [list [$box yMin] $index]
}
set ports [lsort -integer -index 0 $ports]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set bands [expr {2 * $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $ports $chain 1]
    set lower [expr {$count * (2 * $chain) / $bands}]
    set upper [expr {$count * (2 * $chain + 1) / $bands}]
    set end [expr {$count * (2 * $chain + 2) / $bands}]
    set east [lsort -integer -index 0 [lrange $flops $lower [expr {$upper - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $flops $upper [expr {$end - 1}]]]

    # scan input port to the first flop
    set scan_in [dict get $inputs $index]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }

    foreach flop [concat $east $west] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain${index}_[$inst getName]"]
    }

    # last flop to the scan output port, in place of its constant
    set scan_out [dict get $outputs $index]
    set constant [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $constant
    $scan_out connect $previous
    lappend lengths [expr {$end - $lower}]
}

puts "scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
