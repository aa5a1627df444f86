# Floorplan and scan check of ctx_bank, on the floorplan with its scan flops
# (CHECK_STAGE=floorplan), after global placement (placed) or on a legal placement (legal)

source flow/ctx_bank/settings.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_IN)
if {[info exists ::env(CHECK_DEFECTS)] && $::env(CHECK_DEFECTS) ne ""} {
    source $::env(CHECK_DEFECTS)
}

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed legal}} {
    error "CHECK_STAGE must be floorplan, placed or legal, not '$stage'"
}
set block [ord::get_db_block]
set failures 0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {rect} {
    list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

# targets of the specification
set aspect_target 1.5
set start_use_target 54.0
set start_use_tolerance 2.0
set placed_use_max 65.0
set chain_limit 500
set channel_target 20.0

# limits of the bank's routing
set limits [read [open signoff/ctx_bank.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
proc level {layer} {
    string range $layer 1 end
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]

# core shape
set aspect [expr {$core_width / $core_height}]
verdict core_aspect [expr {abs($aspect - $aspect_target) <= 0.02}] \
    [format "%.1f x %.1f um, %.3f:1 against %.1f:1" $core_width $core_height $aspect $aspect_target]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set use [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    verdict start_utilization [expr {abs($use - $start_use_target) <= $start_use_tolerance}] \
        [format "%.1f%% (cells %.0f, SRAMs %.0f um2) against %.0f +- %.0f%%" $use $cell_area $macro_area $start_use_target $start_use_tolerance]
} else {
    verdict placed_utilization [expr {$use <= $placed_use_max}] \
        [format "%.1f%% against at most %.0f%%" $use $placed_use_max]
}

# SRAMs
set data_srams {}
set tag_srams {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    lappend macro_boxes [list [$inst getName] $box]
    if {$name eq "fakeram_256x128"} {
        lappend data_srams [list [lindex $box 0] $inst $box]
    } elseif {$name eq "fakeram7_256x32"} {
        lappend tag_srams [list [lindex $box 0] $inst $box]
    }
}
set data_srams [lsort -real -index 0 $data_srams]
verdict sram_count [expr {[llength $data_srams] == 4 && [llength $tag_srams] == 1}] \
    "[llength $data_srams] data and [llength $tag_srams] tag SRAMs"

set orientations [lmap sram $data_srams {[lindex $sram 1] getOrient}]
verdict sram_orientation [expr {$orientations eq {MY R0 MY R0} && [[lindex $tag_srams 0 1] getOrient] eq "MY"}] \
    "data SRAMs west to east $orientations, tag [[lindex $tag_srams 0 1] getOrient]"

set legal 1
set detail {}
foreach sram [concat $data_srams $tag_srams] {
    set inst [lindex $sram 1]
    set box [lindex $sram 2]
    set name [$inst getName]
    if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] ||
        [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} {
        set legal 0
        lappend detail "$name outside the core"
    }
    if {abs([lindex $box 1] - [lindex $core 1]) > 0.1} {
        set legal 0
        lappend detail "$name not on the south edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        lappend detail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getBBox] yMin] % 48 != 0} {
        set legal 0
        lappend detail "$name pins off the M4 tracks"
    }
}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        if {[lindex $first 0] < [lindex $second 0] && [overlaps [lindex $first 1] [lindex $second 1]]} {
            set legal 0
            lappend detail "[lindex $first 0] overlaps [lindex $second 0]"
        }
    }
}
verdict sram_placement $legal [expr {$legal ? "inside the core, fixed, on the south edge, apart" : [join $detail ", "]}]

if {[llength $data_srams] == 4} {
    set channels {}
    foreach {west east} {0 1 2 3} {
        lappend channels [format %.2f [expr {[lindex $data_srams $east 2 0] - [lindex $data_srams $west 2 2]}]]
    }
    verdict sram_channels [expr {abs([lindex $channels 0] - $channel_target) <= 1.0 && abs([lindex $channels 1] - $channel_target) <= 1.0}] \
        "pair channels $channels um against about $channel_target"
}

# keep-outs
set clear 1
set detail {}
set short_rows 0
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[lindex $box 2] - [lindex $box 0] < $min_row_width} {
        incr short_rows
    }
    foreach macro $macro_boxes {
        set keepout [lindex $macro 1]
        set keepout [list [expr {[lindex $keepout 0] - $sram_halo + 0.01}] [expr {[lindex $keepout 1] - $sram_halo + 0.01}] \
                          [expr {[lindex $keepout 2] + $sram_halo - 0.01}] [expr {[lindex $keepout 3] + $sram_halo - 0.01}]]
        if {[overlaps $box $keepout]} {
            set clear 0
            lappend detail "row [$row getName] within $sram_halo um of [lindex $macro 0]"
        }
    }
}
verdict row_keepouts $clear [expr {$clear ? "no row within $sram_halo um of an SRAM" : [join [lrange $detail 0 4] ", "]}]
verdict short_rows [expr {$short_rows == 0}] "$short_rows rows shorter than $min_row_width um"

if {$stage eq "placed"} {
    set covered 0
    foreach macro $macro_boxes {
        set keepout [lindex $macro 1]
        set keepout [list [expr {max([lindex $core 0], [lindex $keepout 0] - $sram_halo) + 0.01}] \
                          [expr {max([lindex $core 1], [lindex $keepout 1] - $sram_halo) + 0.01}] \
                          [expr {min([lindex $core 2], [lindex $keepout 2] + $sram_halo) - 0.01}] \
                          [expr {min([lindex $core 3], [lindex $keepout 3] + $sram_halo) - 0.01}]]
        foreach blockage [$block getBlockages] {
            set box [box_of [$blockage getBBox]]
            if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1] &&
                [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3]} {
                incr covered
                break
            }
        }
    }
    verdict halo_blockages [expr {$covered == [llength $macro_boxes]}] \
        "$covered of [llength $macro_boxes] SRAM halos under a placement blockage"
}

if {$stage ne "floorplan"} {
    set intruders {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        if {$stage ne "legal"} continue
        set box [box_of [$inst getBBox]]
        foreach macro $macro_boxes {
            set keepout [lindex $macro 1]
            set keepout [list [expr {[lindex $keepout 0] - $sram_halo + 0.01}] [expr {[lindex $keepout 1] - $sram_halo + 0.01}] \
                              [expr {[lindex $keepout 2] + $sram_halo - 0.01}] [expr {[lindex $keepout 3] + $sram_halo - 0.01}]]
            if {[overlaps $box $keepout]} {
                lappend intruders "[$inst getName] by [lindex $macro 0]"
            }
        }
    }
    verdict all_placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
    if {$stage eq "legal"} {
        verdict cell_keepouts [expr {[llength $intruders] == 0}] \
            [expr {[llength $intruders] ? [join [lrange $intruders 0 4] ", "] : "no cell within $sram_halo um of an SRAM"}]
    }
}

# pins
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set shape [lindex [$pin getBoxes] 0]
    set box [box_of $shape]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {abs([lindex $box 3] - [lindex $die 3]) > 0.001} {
        lappend misplaced "$name off the north edge"
    }
    if {$layer ni $pin_layers} {
        lappend wrong_layer "$name on $layer"
    }
    if {[regexp {^(req_|rsp_)} $name] && $x > $die_width / 2} {
        lappend misplaced "$name in the east half"
    }
    if {[regexp {^(ar_|fill_)} $name] && $x < $die_width / 2} {
        lappend misplaced "$name in the west half"
    }
    if {$name eq "clk" && abs($x - $die_width / 2) > 0.02 * $die_width} {
        lappend misplaced "clk at $x um, not the middle"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "all on the north edge, by interface"}]
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 4] ", "] : "all on $pin_layers"}]

# routing layers
set signal_top [lindex [split $signal_layers -] end]
set high_supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [level [[$wire getTechLayer] getName]] > [level $top_supply_layer]} {
                lappend high_supply [$net getName]
            }
        }
    }
}
verdict routing_layers [expr {[level $signal_top] <= [level $top_layer] && [llength $high_supply] == 0 &&
                              [level [lindex $pin_layers end]] <= [level $top_layer]}] \
    "signals on $signal_layers and pins on $pin_layers against $top_layer, supply up to $top_supply_layer ([llength [lsort -unique $high_supply]] nets above)"

# supply
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] open, such as [join [lrange $floating 0 4] {, }]" : "every supply pin on VDD or VSS"}]

# scan chains
# A chain is followed from its scan_in port through SI and QN, and through the
# buffers and inverters (by Liberty) that repair may have put between two flops.
if {$stage ne "floorplan"} {
    proc repeater {master} {
        global repeaters
        set name [$master getName]
        if {![info exists repeaters($name)]} {
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            set repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        }
        return $repeaters($name)
    }

    proc next_flops {net seen_var} {
        upvar $seen_var seen
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[repeater [$inst getMaster]] && ![info exists seen([$inst getName])]} {
                set seen([$inst getName]) 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend found {*}[next_flops [$out getNet] seen]
                    }
                }
            }
        }
        return $found
    }

    proc reaches_port {net port seen_var} {
        upvar $seen_var seen
        if {$net eq "NULL"} {
            return 0
        }
        if {[lsearch [$net getBTerms] $port] >= 0} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![repeater [$inst getMaster]]} continue
            if {[info exists seen([$inst getName])]} continue
            set seen([$inst getName]) 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [reaches_port [$out getNet] $port seen]} {
                    return 1
                }
            }
        }
        return 0
    }

    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
        } elseif {[string match DFF* $master] && [string match spare_* [$inst getName]]} {
            incr spare_flops
        }
    }
    set lengths {}
    set broken {}
    set chained 0
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        array unset seen
        while {1} {
            set flops [next_flops $net seen]
            if {[llength $flops] != 1} {
                break
            }
            incr length
            set net [[[lindex $flops 0] findITerm QN] getNet]
        }
        array unset passed
        if {![reaches_port $net [$block findBTerm "scan_out\[$chain\]"] passed]} {
            lappend broken $chain
        }
        lappend lengths $length
        incr chained $length
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    verdict scan_chains [expr {[llength $broken] == 0 && $chained == $scan_flops && $longest <= $chain_limit && $longest <= $scan_max_length}] \
        "$chains chains of $lengths flops, $chained of $scan_flops scan flops chained, [expr {[llength $broken] ? "chains $broken broken" : "each ends at its scan_out"}], at most $chain_limit, $spare_flops spare flops left out"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
