# Spare cell groups for metal-only fixes
#
# A group is one row segment of the cells in spare_cells, all inputs tied to
# one TIELO of the group and all outputs open. Groups sit on two staggered
# lattices: a dense one wherever registers of the units in spare_dense_units
# lie, and a base one for every piece of standard-cell row that the dense
# groups leave uncovered. On a staggered lattice of radius R, every point lies
# within R (Manhattan) of a lattice point. The lattices are drawn
# spare_allowance tighter than spare_dense_reach and spare_base_reach.
# Groups go in on the placement's final global places and are FIXED, so that
# legalization moves function cells around them and no later stage moves them.

proc spare_is_function {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    return 1
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# staggered lattice over the core {x0 y0 x1 y1}, from its lower left corner:
# rows radius apart, points 2 radius apart in a row, each row shifted
# by radius against the one before
proc spare_lattice {area radius} {
    lassign $area x0 y0 x1 y1
    set points {}
    set row 0
    for {set y $y0} {$y <= $y1 + $radius} {incr y $radius} {
        for {set x [expr {$x0 - ($row % 2) * $radius}]} {$x <= $x1 + $radius} {incr x [expr {2 * $radius}]} {
            lappend points [list $x $y]
        }
        incr row
    }
    return $points
}

# Points in bins of one radius, so that a search looks at nine bins only.
proc spare_bin {points radius} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend bins "[expr {$x / $radius}],[expr {$y / $radius}]" $point
    }
    return $bins
}

proc spare_near {bins radius x y} {
    set found {}
    set bx [expr {$x / $radius}]
    set by [expr {$y / $radius}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach point [dict get $bins $key] {
                lassign $point px py
                if {abs($px - $x) + abs($py - $y) <= $radius} {
                    lappend found $point
                }
            }
        }
    }
    return $found
}

# A free stretch of width um in a row near (x, y), clear of every fixed cell,
# macro and group placed so far. Returns {row x} or nothing.
proc spare_find_slot {rows blocked x y width} {
    set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set nearby {}
    foreach shape $blocked {
        lassign $shape bx0 by0 bx1 by1
        if {$bx1 > $x - $reach - $width && $bx0 < $x + $reach + $width && $by1 > $y - $reach && $by0 < $y + $reach} {
            lappend nearby $shape
        }
    }
    set best {}
    set best_cost {}
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > $reach || [$box xMax] - [$box xMin] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set start [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step <= 80} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * 5 * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set cost [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$best_cost ne "" && $cost >= $best_cost} {
                    continue
                }
                set clear 1
                foreach shape $nearby {
                    lassign $shape bx0 by0 bx1 by1
                    if {$bx0 < $right && $bx1 > $left && $by0 < [$box yMax] && $by1 > [$box yMin]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set best [list $row $left]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# One group in the free row segment nearest (x, y); returns its centre.
proc spare_place_group {block masters rows blocked_name x y width group} {
    upvar $blocked_name blocked
    set slot [spare_find_slot $rows $blocked $x $y $width]
    if {![llength $slot]} {
        set dbu [$block getDbUnitsPerMicron]
        error "spares: no free row segment near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
    lassign $slot row left
    set box [$row getBBox]
    set orient [$row getOrient]

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set left_edge $left
    foreach entry $masters {
        lassign $entry kind master
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$kind eq "tie"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        incr left [$master getWidth]
    }
    lappend blocked [list $left_edge [$box yMin] $left [$box yMax]]
    return [list [expr {($left_edge + $left) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_spare_groups {} {
    global spare_cells spare_tie spare_dense_units spare_dense_reach spare_base_reach spare_allowance
    global spare_move_margin

    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set dense_radius [expr {round(($spare_dense_reach - $spare_allowance) * $dbu)}]
    set base_radius [expr {round(($spare_base_reach - $spare_allowance) * $dbu)}]

    # registers of the units where fixes are likely, and what a group may not
    # overlap
    set dense_registers {}
    set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            set halo 0
            if {[$master getType] eq "BLOCK"} {
                set halo [expr {round(2.0 * $dbu)}]
            }
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
        if {![spare_is_function $inst]} {
            continue
        }
        set centre [spare_centre $inst]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            set unit [lindex [split [$inst getName] .] 0]
            if {$unit in $spare_dense_units} {
                lappend dense_registers $centre
            }
        }
    }

    # dense groups: lattice points with a unit register within the radius
    set sites {}
    set register_bins [spare_bin $dense_registers $dense_radius]
    foreach point [spare_lattice $core_area $dense_radius] {
        lassign $point x y
        if {[llength [spare_near $register_bins $dense_radius $x $y]]} {
            lappend sites $point
        }
    }
    set dense_count [llength $sites]

    # base groups: lattice points that cover a piece of row no group covers
    # yet, sampled every 4 um along every row
    set samples {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {4 * $dbu}]} {
            lappend samples [list $x $y]
        }
        lappend samples [list [$box xMax] $y]
    }
    set group_bins [spare_bin $sites $base_radius]
    set cell_bins [spare_bin $samples $base_radius]
    foreach point [spare_lattice $core_area $base_radius] {
        lassign $point x y
        foreach cell [spare_near $cell_bins $base_radius $x $y] {
            lassign $cell cx cy
            if {![llength [spare_near $group_bins $base_radius $cx $cy]]} {
                lappend sites $point
                dict lappend group_bins "[expr {$x / $base_radius}],[expr {$y / $base_radius}]" $point
                break
            }
        }
    }
    puts "spares: [llength $sites] groups, $dense_count on the dense lattice"

    # one row segment a group, tie first
    set masters [list [list tie [$db findMaster $spare_tie]]]
    foreach {kind name count} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL" || $master eq ""} {
            error "spares: no cell $name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [list ${kind}_$i $master]
        }
    }
    set width 0
    foreach entry $masters {
        incr width [[lindex $entry 1] getWidth]
    }

    set rows [$block getRows]
    set group 0
    set centres {}
    foreach point $sites {
        lassign $point x y
        lappend centres [spare_place_group $block $masters $rows blocked $x $y $width $group]
        incr group
    }

    # A dense register that lies near the edge of its nearest group's reach
    # gets a group beside it, so that the moves of later stages keep it within
    # reach.
    set edge [expr {round(($spare_dense_reach - $spare_move_margin) * $dbu) - $width / 2}]
    set added 0
    foreach register $dense_registers {
        lassign $register x y
        set nearest {}
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne {} && $nearest <= $edge} {
            continue
        }
        lappend centres [spare_place_group $block $masters $rows blocked $x $y $width $group]
        incr group
        incr added
    }
    puts "spares: $added groups beside registers at the edge of reach"
    return $group
}

# Repair, resizing and buffering neither use nor remove a spare, nor buffer
# its tie net. The flag does not survive a DEF, so each stage sets it again.
proc protect_spares {} {
    set cells [get_cells -quiet spare_*]
    if {[llength $cells]} {
        set_dont_touch $cells
        set_dont_touch [get_nets -quiet spare_*]
    }
}
