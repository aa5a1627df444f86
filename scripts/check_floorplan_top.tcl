# Floorplan and scan check of thermal_ctx, on the placed design

source flow/thermal_ctx/settings.tcl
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

proc inside {inner outer} {
    expr {[lindex $inner 0] >= [lindex $outer 0] - 0.001 && [lindex $inner 1] >= [lindex $outer 1] - 0.001 &&
          [lindex $inner 2] <= [lindex $outer 2] + 0.001 && [lindex $inner 3] <= [lindex $outer 3] + 0.001}
}

proc grow {box margin} {
    list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
         [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]
}

proc box_of {rect} {
    list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

proc listed {items {count 4}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

proc level {layer} {
    string range $layer 1 end
}

# targets of the specification
set channel_limit 12.0
set chain_limit 500
set bank_count 8

# limits of the top's routing
set limits [read [open signoff/thermal_ctx.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer

set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The DEF gives the core as the rows' extent, which is the spine alone, so the
# core is taken again from the floorplan's margins.
set core_x0 [expr {ceil(($edge_margin_x - $track_step) / $site_width - 1e-9) * $site_width}]
set core [list [expr {$die_x0 + $core_x0}] [expr {$die_y0 + $edge_margin_y}] \
               [expr {$die_x1 - $core_x0}] [expr {$die_y1 - $edge_margin_y}]]

# banks
set banks {}
set bank_master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_bank"} {
        dict set banks [$inst getName] $inst
        set bank_master [$inst getMaster]
    }
}
set expected {}
set missing {}
set detail {}
for {set index 0} {$index < $bank_count} {incr index} {
    lappend expected u_bank$index
    if {![dict exists $banks u_bank$index]} {
        lappend missing u_bank$index
        lappend detail "u_bank$index missing"
    }
}
foreach name [dict keys $banks] {
    if {$name ni $expected} {
        lappend detail "$name is not one of the eight"
    }
}
set bank_boxes {}
dict for {name inst} $banks {
    set box [box_of [$inst getBBox]]
    dict set bank_boxes $name $box
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend detail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside $box $core]} {
        lappend detail "$name outside the core"
    }
}
foreach first [dict keys $bank_boxes] {
    foreach second [dict keys $bank_boxes] {
        if {[string compare $first $second] < 0 && [overlaps [dict get $bank_boxes $first] [dict get $bank_boxes $second]]} {
            lappend detail "$first overlaps $second"
        }
    }
}
set banks_ok [expr {[llength $detail] == 0}]
verdict banks $banks_ok [expr {$banks_ok ? "$bank_count ctx_bank instances, fixed, inside the core, apart" : [listed $detail]}]
if {[llength $missing]} {
    puts "floorplan check: banks missing, the rest is not checked"
    exit 1
}

proc bank_box {name} {
    dict get $::bank_boxes $name
}

# rows of banks
# The lower row holds banks 0 to 3 at R0 and the upper row banks 4 to 7 at MX,
# both west to east, and bank k + 4 stands straight above bank k.
set lower [lmap index {0 1 2 3} {set _ u_bank$index}]
set upper [lmap index {4 5 6 7} {set _ u_bank$index}]
set detail {}
foreach row [list $lower $upper] orient {R0 MX} {
    set order [lmap entry [lsort -real -index 0 [lmap name $row {list [lindex [bank_box $name] 0] $name}]] {lindex $entry 1}]
    if {$order ne $row} {
        lappend detail "west to east $order"
    }
    foreach name $row {
        if {[[dict get $banks $name] getOrient] ne $orient} {
            lappend detail "$name at [[dict get $banks $name] getOrient], not $orient"
        }
        if {abs([lindex [bank_box $name] 1] - [lindex [bank_box [lindex $row 0]] 1]) > 0.001} {
            lappend detail "$name out of its row"
        }
    }
}
foreach low $lower high $upper {
    set low_box [bank_box $low]
    set high_box [bank_box $high]
    if {abs([lindex $low_box 0] - [lindex $high_box 0]) > 0.001 || [lindex $high_box 1] < [lindex $low_box 3]} {
        lappend detail "$high not straight above $low"
    }
}
set rows_ok [expr {[llength $detail] == 0}]
verdict bank_rows $rows_ok [expr {$rows_ok ? "u_bank0..3 at R0 and u_bank4..7 at MX above them, west to east" : [listed $detail]}]

# channels
set widths {}
set detail {}
foreach row [list $lower $upper] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set width [expr {[lindex [bank_box $east] 0] - [lindex [bank_box $west] 2]}]
        lappend widths [format %.2f $width]
        if {$width > $channel_limit + 0.001 || $width < $bank_channel - 0.001} {
            lappend detail [format "%s to %s %.2f um" $west $east $width]
        }
    }
}
verdict channels [expr {[llength $detail] == 0 && $bank_channel <= $channel_limit}] \
    "[expr {[llength $detail] ? "[listed $detail], " : ""}]widths $widths um against $bank_channel (plan) to $channel_limit um"

# spine
# The rows of the spine keep row_halo from both bank rows. Only the clock entry
# rows stand elsewhere, in the channel between u_bank5 and u_bank6.
set spine_y0 [tcl::mathfunc::max {*}[lmap name $lower {lindex [bank_box $name] 3}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap name $upper {lindex [bank_box $name] 1}]]
set spine_height [expr {$spine_y1 - $spine_y0}]
set spine_box [list $die_x0 $spine_y0 $die_x1 $spine_y1]
set planned_height [expr {$spine_rows * $row_height}]
set entry_box [list [lindex [bank_box u_bank5] 2] [lindex [bank_box u_bank5] 1] \
                    [lindex [bank_box u_bank6] 0] [lindex [bank_box u_bank5] 3]]
set outside_rows {}
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {![inside $box $spine_box] && !([string match clock_*_row_* [$row getName]] && [inside $box $entry_box])} {
        lappend outside_rows [$row getName]
    }
}
set outside_cells {}
set channel_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of [$inst getBBox]]
    if {[inside $box $spine_box]} continue
    if {[inside $box $entry_box]} {
        incr channel_cells
    } else {
        lappend outside_cells [$inst getName]
    }
}
verdict spine [expr {abs($spine_height - $planned_height) <= 0.001 && [llength $outside_rows] == 0 && [llength $outside_cells] == 0}] \
    [format "%.2f um between the bank rows against %d rows (%.2f um), %s, %s, %d cells in the clock entry channel" \
        $spine_height $spine_rows $planned_height \
        [expr {[llength $outside_rows] ? "rows [listed $outside_rows] outside it" : "every other row inside it"}] \
        [expr {[llength $outside_cells] ? "cells [listed $outside_cells] outside it" : "every other cell inside it"}] \
        $channel_cells]

# units along the spine
set sums {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_front|u_merge|u_axi)[./]} [$inst getName] -> unit]} continue
    set box [$inst getBBox]
    dict lappend sums $unit [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middle [expr {($die_x0 + $die_x1) / 2}]
set placed {}
set wrong {}
foreach {unit side} {u_front west u_merge west u_axi east} {
    if {![dict exists $sums $unit]} {
        lappend wrong "$unit missing"
        continue
    }
    set places [dict get $sums $unit]
    set mean [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]
    lappend placed [format "%s %.0f um" $unit $mean]
    if {($side eq "west") != ($mean < $middle)} {
        lappend wrong [format "%s at %.0f um, not %s of the die's middle at %.0f um" $unit $mean $side $middle]
    }
}
verdict spine_units [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [listed $wrong] : [format "mean x %s, the first two west and the last east of the die's middle at %.0f um" [join $placed {, }] $middle]}]

# clock entry rows
# As the floorplan builds them: entry_rows rows of the channel's width less
# row_halo each side, entry_depth of the way down it, a tap at each end.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [ord::microns_to_dbu $row_halo]
set channel_x0 [[[dict get $banks u_bank5] getBBox] xMax]
set channel_x1 [[[dict get $banks u_bank6] getBBox] xMin]
set channel_bottom [[[dict get $banks u_bank5] getBBox] yMin]
set channel_top [[[dict get $banks u_bank5] getBBox] yMax]
set entry_x0 [expr {int(ceil(double($channel_x0 + $halo_dbu) / $site_dbu)) * $site_dbu}]
set entry_x1 [expr {int(floor(double($channel_x1 - $halo_dbu) / $site_dbu)) * $site_dbu}]
set channel_rows [expr {($channel_top - $channel_bottom) / $row_dbu}]
set entry_top [expr {$channel_top - int(round($entry_depth * ($channel_rows - $entry_rows))) * $row_dbu}]
set stacks [list entry $entry_top]
if {$channel_repeater} {
    lappend stacks repeater [expr {$channel_bottom + (($channel_rows + $entry_rows) / 2) * $row_dbu}]
}
set rows_by_name {}
foreach row [$block getRows] {
    dict set rows_by_name [$row getName] $row
}
set detail {}
set found 0
foreach {stack top} $stacks {
    for {set i 1} {$i <= $entry_rows} {incr i} {
        if {![dict exists $rows_by_name clock_${stack}_row_$i]} {
            lappend detail "clock_${stack}_row_$i missing"
            continue
        }
        incr found
        set box [[dict get $rows_by_name clock_${stack}_row_$i] getBBox]
        if {[$box xMin] != $entry_x0 || [$box xMax] != $entry_x1 || [$box yMin] != $top - $i * $row_dbu} {
            lappend detail [format "clock_%s_row_%d at (%.3f %.3f) to %.3f um" $stack $i \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
        }
        foreach side {west east} {
            set tap [$block findInst clock_${stack}_tap_${i}_$side]
            if {$tap eq "NULL" || ![inside [box_of [$tap getBBox]] [box_of $box]]} {
                lappend detail "clock_${stack}_row_$i without its $side tap"
            }
        }
    }
}
set expected_rows [expr {[llength $stacks] / 2 * $entry_rows}]
verdict clock_entry_rows [expr {[llength $detail] == 0 && $found == $expected_rows}] \
    [expr {[llength $detail] ? [listed $detail] : [format "%d rows of %d sites from x %.3f to %.3f um, below y %.3f um, tapped at both ends" \
        $found [expr {($entry_x1 - $entry_x0) / $site_dbu}] [microns $entry_x0] [microns $entry_x1] [microns $entry_top]]}]

# keep-outs
# The flow keeps rows row_halo clear of the banks and drops row pieces under
# min_row_width, so no placement blockage is made.
set near {}
set short {}
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[lindex $box 2] - [lindex $box 0] < $min_row_width && ![string match clock_*_row_* [$row getName]]} {
        lappend short [$row getName]
    }
    dict for {name bank} $bank_boxes {
        if {[overlaps $box [grow $bank [expr {$row_halo - 0.001}]]]} {
            lappend near "[$row getName] by $name"
        }
    }
}
verdict row_keepouts [expr {[llength $near] == 0}] \
    [expr {[llength $near] ? "rows within $row_halo um of a bank: [listed $near]" : "no row within $row_halo um of a bank"}]
verdict short_rows [expr {[llength $short] == 0}] \
    [expr {[llength $short] ? "[llength $short] rows shorter than $min_row_width um: [listed $short]" : "none shorter than $min_row_width um but the clock entry rows"}]

# Global places may still reach a little into the row halo, which
# legalization clears, so cells are held only to the spine above.
set unplaced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
verdict all_placed [expr {[llength $unplaced] == 0}] \
    [expr {[llength $unplaced] ? "[llength $unplaced] cells unplaced, such as [listed $unplaced]" : "every cell placed"}]

# utilization of the top's own rows
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    set row_area [expr {$row_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
}
set use [expr {100.0 * $cell_area / $row_area}]
verdict utilization [expr {$use <= 100.0 * $place_density}] \
    [format "%.1f%% of the rows (cells %.0f of %.0f um2) against the placement density of %.0f%%" \
        $use $cell_area $row_area [expr {100.0 * $place_density}]]

# pins
proc pin_of {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE" || ![llength [$pin getBoxes]]} {
        return ""
    }
    lindex [$pin getBoxes] 0
}

proc edge_of {shape} {
    lassign $::die x0 y0 x1 y1
    lassign [box_of $shape] bx0 by0 bx1 by1
    if {abs($bx0 - $x0) < 0.001} {
        return west
    } elseif {abs($bx1 - $x1) < 0.001} {
        return east
    } elseif {abs($by1 - $y1) < 0.001} {
        return north
    } elseif {abs($by0 - $y0) < 0.001} {
        return south
    }
    return inside
}

proc pin_y {shape} {
    expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}
}

# pins that are not on the given edge, or not between y0 and y1
proc pins_on_edge {names edge y0 y1} {
    set wrong {}
    foreach name $names {
        set shape [pin_of [$::block findBTerm $name]]
        if {$shape eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set side [edge_of $shape]
        set y [pin_y $shape]
        if {$side ne $edge} {
            lappend wrong "$name on the $side edge"
        } elseif {$y < $y0 || $y > $y1} {
            lappend wrong [format "%s at y %.3f um" $name $y]
        }
    }
    return $wrong
}

proc ports_matching {pattern} {
    lsort -dictionary [lmap bterm [$::block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}

set lookup_ports [ports_matching {^(lk_.*|rst_n)$}]
set wrong [pins_on_edge $lookup_ports west $spine_y0 $spine_y1]
verdict lookup_pins [expr {[llength $lookup_ports] && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [listed $wrong] : "[llength $lookup_ports] lk_* and rst_n pins on the west edge at the spine"}]

set axi_ports [ports_matching {^m_axi_}]
set wrong [pins_on_edge $axi_ports east $spine_y0 $spine_y1]
verdict axi_pins [expr {[llength $axi_ports] && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [listed $wrong] : "[llength $axi_ports] m_axi_* pins on the east edge at the spine"}]

# clk on the north edge over the channel between u_bank5 and u_bank6, at the
# die's middle
set clock_shape [pin_of [$block findBTerm clk]]
set clock_ok 0
set detail "clk unplaced"
if {$clock_shape ne ""} {
    set x [expr {([microns [$clock_shape xMin]] + [microns [$clock_shape xMax]]) / 2}]
    set over [expr {$x > [lindex [bank_box u_bank5] 2] && $x < [lindex [bank_box u_bank6] 0]}]
    set clock_ok [expr {[edge_of $clock_shape] eq "north" && $over && abs($x - $middle) <= 0.01 * $die_width}]
    set detail [format "on the %s edge at x %.3f um, %s, die middle %.3f um" [edge_of $clock_shape] $x \
        [expr {$over ? "over the channel between u_bank5 and u_bank6" : "not over the channel between u_bank5 and u_bank6"}] $middle]
}
verdict clock_pin $clock_ok $detail

# scan pins
# The top's own chains take the lowest bits, then each bank as many bits as it
# has chains, in bank order. The chains of u_bank0 and u_bank4 end on the
# west edge, below and above the lookup port, and those of the other banks on
# the east edge, below and above the AXI port.
set bank_chains [llength [lsearch -all -glob [lmap mterm [$bank_master getMTerms] {$mterm getName}] {scan_in*}]]
set scan_ports [llength [ports_matching {^scan_in\[}]]
set top_chains [expr {$scan_ports - $bank_count * $bank_chains}]
proc bank_scan_ports {bank} {
    global top_chains bank_chains
    set first [expr {$top_chains + $bank * $bank_chains}]
    set names {}
    for {set bit $first} {$bit < $first + $bank_chains} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}
set top_scan {}
for {set bit 0} {$bit < $top_chains} {incr bit} {
    lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set wrong [concat \
    [pins_on_edge [concat $top_scan scan_en] west [expr {$spine_y0 + $west_scan_band}] [expr {$spine_y1 - $west_scan_band}]] \
    [pins_on_edge [bank_scan_ports 0] west $spine_y0 [expr {$spine_y0 + $west_scan_band}]] \
    [pins_on_edge [bank_scan_ports 4] west [expr {$spine_y1 - $west_scan_band}] $spine_y1]]
foreach bank {1 2 3} {
    lappend wrong {*}[pins_on_edge [bank_scan_ports $bank] east $spine_y0 [expr {$spine_y0 + $east_scan_band}]]
}
foreach bank {5 6 7} {
    lappend wrong {*}[pins_on_edge [bank_scan_ports $bank] east [expr {$spine_y1 - $east_scan_band}] $spine_y1]
}
verdict scan_pins [expr {$top_chains > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [listed $wrong] : "the top's $top_chains chains and scan_en west among the lookup pins, u_bank0 and u_bank4 west below and above them, the other banks east below and above the AXI pins"}]

# pin layers
# Side pins take the horizontal pin layers. clk is on M7 by the specification.
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [pin_of $bterm]
    if {$shape eq ""} continue
    set name [$bterm getName]
    set layer [[$shape getTechLayer] getName]
    dict incr layers $layer
    if {$name eq "clk"} {
        set allowed M7
    } elseif {[edge_of $shape] in {west east}} {
        set allowed $pin_layers_horizontal
    } else {
        set allowed $pin_layers_vertical
    }
    if {$layer ni $allowed || [level $layer] > [level $top_layer]} {
        lappend wrong "$name on $layer"
    }
}
verdict pin_layers [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [listed $wrong] : "side pins on $pin_layers_horizontal, clk on M7 ([join [lmap {layer count} $layers {set _ "$count on $layer"}] {, }])"}]

# routing layers
set detail {}
foreach {name layers} [concat signal $signal_layers clock $clock_layers $spine_layers] {
    if {[level [lindex [split $layers -] end]] > [level $top_layer]} {
        lappend detail "$name layers $layers"
    }
}
set high_supply {}
set supply_layers {}
set high_signal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set supply_layers $layer 1
            if {[level $layer] > [level $top_supply_layer]} {
                lappend high_supply [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > [level $top_layer]} {
                lappend high_signal [$net getName]
                break
            }
        }
    }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
verdict routing_layers [expr {[llength $detail] == 0 && [llength $high_supply] == 0 && [llength $high_signal] == 0 && $mesh}] \
    [format "signals on %s, clock on %s, spine buses up to %s against %s%s; supply on %s up to %s (%d nets above)%s" \
        $signal_layers $clock_layers [lindex [lsort [lmap layers [dict values $spine_layers] {lindex [split $layers -] end}]] end] \
        $top_layer [expr {[llength $detail] ? " ([listed $detail] over)" : ""}] \
        [join [lsort -dictionary [dict keys $supply_layers]] ,] $top_supply_layer [llength [lsort -unique $high_supply]] \
        [expr {$mesh ? "" : ", no M8 and M9 mesh"}]]

# supply
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] open, such as [listed $floating]" : "every supply pin on VDD or VSS, banks included"}]

# scan chains
# A chain is followed from its scan_in port through SI and QN, and through the
# buffers and inverters (by Liberty) that the flow may have put between flops.
proc repeater {master} {
    global repeaters
    set name [$master getName]
    if {![info exists repeaters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeaters($name)
}

proc plain_buffer {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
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

# whether net reaches the port or the instance pin target through repeaters
proc reaches {net target seen_var} {
    upvar $seen_var seen
    if {$net eq "NULL"} {
        return 0
    }
    if {[lsearch [$net getBTerms] $target] >= 0 || [lsearch [$net getITerms] $target] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || ![repeater [$inst getMaster]]} continue
        if {[info exists seen([$inst getName])]} continue
        set seen([$inst getName]) 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [reaches [$out getNet] $target seen]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}

# The chain count follows from the flop count, chains of scan_planned_length.
set planned_chains [expr {($scan_flops + $scan_planned_length - 1) / $scan_planned_length}]
verdict scan_chain_count [expr {$top_chains == $planned_chains}] \
    "$top_chains chains of the top's own and $bank_chains for each bank ($scan_ports scan_in ports), $scan_flops scan flops need $planned_chains at $scan_planned_length"

set lengths {}
set broken {}
set chained 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    array unset seen
    while {$net ne "NULL" && $length <= $scan_flops} {
        set flops [next_flops $net seen]
        if {[llength $flops] != 1} {
            break
        }
        incr length
        set net [[[lindex $flops 0] findITerm QN] getNet]
    }
    array unset passed
    if {![reaches $net [$block findBTerm "scan_out\[$chain\]"] passed]} {
        lappend broken $chain
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
verdict scan_chains [expr {[llength $broken] == 0 && $chained == $scan_flops && [llength $plain_flops] == 0 &&
                           $longest <= $chain_limit && $longest <= $scan_max_length}] \
    "$top_chains chains of $lengths flops, $chained of $scan_flops scan flops chained, [expr {[llength $broken] ? "chains $broken broken" : "each ends at its scan_out"}], at most $chain_limit, [llength $plain_flops] flops without scan, $spare_flops spare flops left out"

# The banks' chains pass the top through repeaters alone, from the port to
# the bank's scan_in and from its scan_out to the port.
set broken {}
foreach bank [lsort -dictionary [dict keys $banks]] {
    regexp {(\d+)$} $bank -> index
    set inst [dict get $banks $bank]
    for {set chain 0} {$chain < $bank_chains} {incr chain} {
        set bit [expr {$top_chains + $index * $bank_chains + $chain}]
        set bank_in [$inst findITerm "scan_in\[$chain\]"]
        set bank_out [$inst findITerm "scan_out\[$chain\]"]
        array unset passed
        if {![reaches [[$block findBTerm "scan_in\[$bit\]"] getNet] $bank_in passed]} {
            lappend broken "scan_in\[$bit\] to $bank"
        }
        array unset passed
        if {![reaches [$bank_out getNet] [$block findBTerm "scan_out\[$bit\]"] passed]} {
            lappend broken "$bank to scan_out\[$bit\]"
        }
    }
}
verdict bank_scan_chains [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "[llength $broken] broken: [listed $broken]" : "[expr {$bank_count * $bank_chains}] bank chains from their scan_in to their scan_out ports through repeaters alone"}]

# scan enable, through buffers and pairs of inverters, to every scan flop,
# clock gate and bank
proc driven_by_port {iterm port} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[lsearch [$net getBTerms] $port] >= 0} {
            return [expr {$inverted == 0}]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || ![repeater [$driver getMaster]]} {
            return 0
        }
        if {![plain_buffer [$driver getMaster]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set enable_port [$block findBTerm $scan_enable]
set enables 0
set unreached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set pin [$inst findITerm SE]
    } elseif {$master eq "ctx_bank"} {
        set pin [$inst findITerm $scan_enable]
    } else {
        continue
    }
    incr enables
    if {![driven_by_port $pin $enable_port]} {
        lappend unreached [$inst getName]
    }
}
verdict scan_enable [expr {[llength $unreached] == 0}] \
    [expr {[llength $unreached] ? "[llength $unreached] of $enables not driven from $scan_enable: [listed $unreached]" : "$enables scan flops, clock gates and banks driven from $scan_enable, uninverted"}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
