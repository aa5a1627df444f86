# Planned repeaters and layers of the spine's long wires
#
# Every net that reaches a bank pin belongs to a bus class by the pin's name,
# and every net into the lookup queues beside the banks to the lookup
# requests. Its wire runs along the spine from its source to the bank places,
# with a repeater at each station that it passes. Stations stand every
# spine_stage along the spine, so that the repeaters of all buses form
# columns of cells that the layout keeps. A net with sinks on both sides of
# its source gets a line each way, and a net with several sinks along its way
# (the fill and configuration buses) is a trunk with its sinks hung on the
# stations nearest them. Repeaters are FIRM and dont_touch, their nets keep
# the class's layers, and the repairs see only what is left.

proc spine_microns {dbu} {
    ord::dbu_to_microns $dbu
}

# class of a bank pin, or nothing for pins that are not planned here
proc spine_class {pin_name} {
    foreach {class patterns} $::spine_classes {
        foreach pattern $patterns {
            if {[string match $pattern $pin_name]} {
                return $class
            }
        }
    }
    return ""
}

# where a net's pin is, in um
proc spine_iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [spine_microns $x] [spine_microns $y]
}

proc spine_bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [spine_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spine_is_bank {iterm} {
    [[$iterm getInst] getMaster] isBlock
}

# The stations that a line from x0 to x1 passes: grid points strictly
# between, none closer than spine_end_keep to the source at x0. The far end
# is already the reach past the farthest sink, so it keeps no distance.
proc spine_stations {x0 x1} {
    set stations {}
    set first [expr {int(ceil((min($x0, $x1) - $::spine_station_origin) / $::spine_stage))}]
    for {set k $first} {1} {incr k} {
        set x [expr {$::spine_station_origin + $k * $::spine_stage}]
        if {$x >= max($x0, $x1)} {
            break
        }
        if {abs($x - $x0) > $::spine_end_keep} {
            lappend stations $k
            dict set ::spine_station_x $k $x
        }
    }
    if {$x0 > $x1} {
        set stations [lreverse $stations]
    }
    return $stations
}

# A repeater at station k, fed from input_net; returns its output net, which
# is new unless given. A grid station is a number, a source's own station
# src:NAME and a heavy pins' tap tap:NAME.
proc spine_repeater {class k input_net band {net ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $::spine_repeater_cells $class]]
    set label [expr {[string is integer $k] ? $k : [lindex [split $k :] 0]}]
    set name [format "spine_%s_%s_%d" $class $label [incr ::spine_count]]
    set inst [odb::dbInst_create $block $master $name]
    if {$net eq ""} {
        set net [odb::dbNet_create $block ${name}_out]
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    dict lappend ::spine_station_cells $k [list $inst $band]
    return $net
}

# One direction of a net's wire: the sinks lie on one side of the source, in
# order of distance.
proc spine_line {class net x0 sinks band source} {
    set far [lindex $sinks end 0]
    # The farthest sinks may hang on a station up to spine_tap_reach past
    # them too, so the line's stations reach that far.
    set reach [expr {$far >= $x0 ? $::spine_tap_reach : -$::spine_tap_reach}]
    set stations [spine_stations $x0 [expr {$far + $reach}]]

    # A bank output or an input port drives no long wire: its line starts
    # with a repeater of its own beside it.
    if {$source ne "" && abs($far - $x0) > $::spine_source_reach} {
        set key src:$source:$class:[expr {int($x0 / $::spine_source_bin)}]
        dict set ::spine_station_x $key $x0
        dict lappend ::spine_source_xs $key $x0
        set stations [linsert $stations 0 $key]
    }
    if {![llength $stations]} {
        return
    }

    # An output port keeps the net of its own name, so its line is built
    # from a new net on the source's side.
    set term [lindex $sinks 0 1]
    if {[llength $sinks] == 1 && [string match *dbBTerm* $term]} {
        set block [ord::get_db_block]
        set feed [odb::dbNet_create $block [$net getName]_spine]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $feed
            }
        }
        foreach k [lrange $stations 0 end-1] {
            set feed [spine_repeater $class $k $feed $band]
        }
        spine_repeater $class [lindex $stations end] $feed $band $net
        return
    }

    # A sink hangs on the last station before it, or on a station up to
    # spine_tap_reach beyond it, which then drives only a short leg to it.
    set feed $net
    foreach k $stations {
        set x [dict get $::spine_station_x $k]
        set next [spine_repeater $class $k $feed $band]
        foreach entry $sinks {
            lassign $entry sink_x term
            if {abs($sink_x - $x0) + $::spine_tap_reach >= abs($x - $x0)} {
                $term disconnect
                $term connect $next
            }
        }
        set feed $next
    }
}

proc plan_spine_wires {} {
    set block [ord::get_db_block]
    set ::spine_count 0
    set ::spine_station_cells [dict create]
    set ::spine_station_x [dict create]
    set ::spine_source_xs [dict create]

    # The spine lies between the bank rows, and the stations count from the
    # die's middle, between the two middle bank columns.
    set ::spine_y0 0
    set ::spine_y1 1e12
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set ::spine_y1 [expr {min($::spine_y1, [spine_microns [$box yMin]])}]
        } else {
            set ::spine_y0 [expr {max($::spine_y0, [spine_microns [$box yMax]])}]
        }
    }
    set die [$block getDieArea]
    set ::spine_station_origin [spine_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

    # nets that reach a bank pin of a class
    set planned [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set class [spine_class [[$iterm getMTerm] getName]]
            if {$class ne ""} {
                dict set planned [$net getName] $class
            }
        }
    }

    # nets into the data pins of registers of several banks' units in the
    # spine, such as the lookup queues beside each bank
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $planned [$net getName]]} {
            continue
        }
        set units [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set name [[$iterm getInst] getName]
            foreach {class pattern} $::spine_register_classes {
                if {[regexp $pattern $name -> index]} {
                    dict set units $index $class
                }
            }
        }
        if {[dict size $units] >= 2} {
            dict set planned [$net getName] [lindex [dict values $units] 0]
        }
    }

    set lines 0
    set classes [dict create]
    dict for {name class} $planned {
        set net [$block findNet $name]

        # source and sinks
        set source {}
        set own_station ""
        set sinks {}
        set rows {}
        foreach iterm [$net getITerms] {
            set xy [spine_iterm_xy $iterm]
            if {[spine_is_bank $iterm]} {
                set inst [$iterm getInst]
                lappend rows [expr {[$inst getOrient] eq "MX" ? "upper" : "lower"}]
            }
            if {[$iterm isOutputSignal]} {
                set source $xy
                set own_station [expr {[spine_is_bank $iterm] ? [[$iterm getInst] getName] : ""}]
            } else {
                lappend sinks [list {*}$xy $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            set xy [spine_bterm_xy $bterm]
            if {[$bterm getIoType] eq "INPUT"} {
                set source $xy
                set own_station [expr {[lindex $xy 0] < $::spine_station_origin ? "west" : "east"}]
            } else {
                lappend sinks [list {*}$xy $bterm]
            }
        }
        if {$source eq "" || ![llength $sinks]} {
            continue
        }

        # Buses of one bank row keep to that half of the spine, and buses
        # of both rows to its middle.
        set rows [lsort -unique $rows]
        set band [expr {[llength $rows] == 1 ? [lindex $rows 0] : "middle"}]

        lassign $source x0 y0
        set west {}
        set east {}
        foreach sink $sinks {
            lassign $sink x y iterm
            if {$x < $x0} {
                lappend west [list $x $iterm]
            } else {
                lappend east [list $x $iterm]
            }
        }
        dict set classes $class 1
        foreach side [list [lsort -real -decreasing -index 0 $west] [lsort -real -index 0 $east]] {
            if {[llength $side]} {
                spine_line $class $net $x0 $side $band $own_station
                incr lines
            }
        }
    }
    puts [format "spine: %d nets of %d classes, %d lines, %d repeaters" \
        [dict size $planned] [dict size $classes] $lines $::spine_count]

    # Bank pins that load a repeater with spine_heavy_load or more get a tap
    # repeater of their own, a heavier cell of the same threshold, beside
    # them. Some fill pins carry 24 fF, and the bank limits their slew.
    set taps 0
    foreach inst [$block getInsts] {
        if {![string match spine_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set load 0.0
        set pins {}
        foreach iterm [$net getITerms] {
            if {[spine_is_bank $iterm]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set load [expr {$load + [get_property [get_property $pin liberty_port] capacitance]}]
                lappend pins $iterm
            }
        }
        if {$load < $::spine_heavy_load} {
            continue
        }
        regexp {^spine_([a-z_]+)_} [$inst getName] -> class
        set x [tcl::mathop::+ {*}[lmap iterm $pins {lindex [spine_iterm_xy $iterm] 0}]]
        set x [expr {$x / [llength $pins]}]
        set key tap:$class:[expr {int($x / $::spine_source_bin)}]
        dict set ::spine_station_x $key $x
        dict lappend ::spine_source_xs $key $x
        set rows [lsort -unique [lmap iterm $pins {expr {[[$iterm getInst] getOrient] eq "MX" ? "upper" : "lower"}}]]
        set band [expr {[llength $rows] == 1 ? [lindex $rows 0] : "centre"}]
        set tap_net [spine_repeater $class $key $net $band]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $tap_net
        }
        set tap [[$tap_net getFirstOutput] getInst]
        set master [[$tap getMaster] getName]
        $tap swapMaster [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} $master ${::spine_heavy_cell}_]]
        incr taps
    }
    puts "spine: $taps taps of heavy bank pins"
    spine_place_stations

    # Dense buses that the budget leaves little time keep their neighbours
    # one track away, which halves the coupling of their wires.
    create_ndr -name spine_spaced {*}$::spine_spacing_rule
    foreach inst [$block getInsts] {
        if {[regexp {^spine_([a-z_]+)_(?:-?\d+|src|tap)_\d+$} [$inst getName] -> class]
                && $class in $::spine_spaced_classes} {
            assign_ndr -ndr spine_spaced -net [[[$inst findITerm Y] getNet] getName]
        }
    }
}

# Each station's repeaters are packed into the spine's rows around the
# station's x, lower-row buses in the lower half, upper-row buses in the upper
# half, buses of both rows over the whole height and a tap of both rows' pins
# in the middle third, clear of taps and other fixed cells. A bus's wires stay close to the rows of its repeaters, and the
# fill bus in the middle third of the rows overflowed M6.
proc spine_place_stations {} {
    set spine_y0 $::spine_y0
    set spine_y1 $::spine_y1
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [spine_microns [$box yMin]]
        if {$y >= $spine_y0 - 1e-6 && $y < $spine_y1} {
            lappend rows [list $y $row]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set count [llength $rows]
    set half [expr {$count / 2}]
    set third [expr {$count / 3}]
    set bands [dict create \
        lower [lrange $rows 0 [expr {$half - 1}]] \
        upper [lreverse [lrange $rows $half end]] \
        middle $rows \
        centre [lrange $rows $third end-$third]]

    # fixed cells in the spine's rows, by row
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        foreach entry $rows {
            lassign $entry y row
            set rbox [$row getBBox]
            if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
                dict lappend fixed [$row getName] [list [$box xMin] [$box xMax]]
            }
        }
    }

    dict for {k cells} $::spine_station_cells {
        if {[dict exists $::spine_source_xs $k]} {
            set xs [dict get $::spine_source_xs $k]
            set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}]
        } else {
            set x [expr {round([dict get $::spine_station_x $k] * $dbu)}]
        }
        foreach band {lower middle centre upper} {
            set group {}
            foreach entry $cells {
                if {[lindex $entry 1] eq $band} {
                    lappend group [lindex $entry 0]
                }
            }
            if {![llength $group]} {
                continue
            }
            # Cell i goes to row i * rows / cells of the band, so a station's
            # cells spread evenly over the band's height, each row filled from
            # the station's x outwards past taps and cells placed before.
            set band_rows [dict get $bands $band]
            set count [llength $group]
            set rows_in_band [llength $band_rows]
            set index 0
            set cursors [dict create]
            foreach inst $group {
                lassign [lindex $band_rows [expr {$index * $rows_in_band / $count}]] y row
                set rbox [$row getBBox]
                set site [[$row getSite] getWidth]
                set cell_width [[$inst getMaster] getWidth]
                set name [$row getName]
                if {[dict exists $cursors $name]} {
                    set left [dict get $cursors $name]
                } else {
                    set left [expr {min(max($x - $cell_width / 2, [$rbox xMin]), [$rbox xMax] - 2 * $cell_width)}]
                    set left [expr {[$rbox xMin] + (($left - [$rbox xMin]) / $site) * $site}]
                }
                set obstacles [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
                foreach obstacle [lsort -integer -index 0 $obstacles] {
                    lassign $obstacle ox0 ox1
                    if {$ox0 < $left + $cell_width && $ox1 > $left} {
                        set left [expr {[$rbox xMin] + (($ox1 - [$rbox xMin] + $site - 1) / $site) * $site}]
                    }
                }
                if {$left + $cell_width > [$rbox xMax]} {
                    error "spine: station $k has no room in row $name"
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$rbox yMin]
                $inst setPlacementStatus FIRM
                dict lappend fixed $name [list $left [expr {$left + $cell_width}]]
                dict set cursors $name [expr {$left + $cell_width}]
                incr index
            }
        }
        puts [format "spine station %s at %.1f um: %d repeaters" $k [spine_microns $x] [llength $cells]]
    }
}

# Repairs neither size, remove nor buffer a planned repeater or the nets that
# it drives, and every such net keeps its class's layers (keep_net_layers,
# from the layout tool's settings). A line's first net, from its source to
# the first repeater, is left to repair, which may size the source, buffer
# the net or pad it for hold. Neither flag survives a DEF, so each stage sets
# them again.
proc protect_spine_wires {} {
    set block [ord::get_db_block]
    set cells [get_cells -quiet spine_*]
    if {![llength $cells]} {
        return
    }
    set_dont_touch $cells
    set by_class [dict create]
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        regexp {^spine_([a-z_]+)_(?:-?\d+|src|tap)_\d+$} [$inst getName] -> class
        dict lappend by_class $class [[[$inst findITerm Y] getNet] getName]
    }
    dict for {class names} $by_class {
        set nets [get_nets $names]
        set_dont_touch $nets
        keep_net_layers [dict get $::spine_layers $class] $nets
    }
}
