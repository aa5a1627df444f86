# Defects for the top's floorplan check, applied to a placed thermal_ctx before it is checked

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step [ord::microns_to_dbu 2.304]

proc move_bank {name dx} {
    set bank [[ord::get_db_block] findInst $name]
    set box [$bank getBBox]
    set corner [list [expr {[$box xMin] + $dx}] [$box yMin]]
    $bank setPlacementStatus PLACED
    $bank setLocation {*}$corner
    $bank setPlacementStatus FIRM
}

proc move_pin {name x} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    odb::dbBox_destroy $shape
    odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
}

proc pin_width {name} {
    set shape [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {[$shape xMax] - [$shape xMin]}
}

# defect: the last channel of both rows widened to 12.74 um, with the die and
# the east pins moved out to keep the rest of the floorplan whole
set die [$block getDieArea]
set die_x1 [$die xMax]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {$die_x1 + $step}] [$die yMax]]
move_bank u_bank3 $step
move_bank u_bank7 $step
foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$bterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [$pin getBoxes] 0]
    if {[$shape xMax] == $die_x1} {
        move_pin [$bterm getName] [expr {[$shape xMin] + $step}]
    }
}

# defect: a bank of the upper row at R0
set bank [$block findInst u_bank7]
set corner [list [[$bank getBBox] xMin] [[$bank getBBox] yMin]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM

# defect: a bank left movable
[$block findInst u_bank1] setPlacementStatus PLACED

# defect: a lookup pin on the east edge
move_pin lk_req_valid [expr {[[$block getDieArea] xMax] - [pin_width lk_req_valid]}]

# defect: an AXI pin on the west edge
move_pin "m_axi_rdata\[0\]" 0

# defect: a lookup pin on M5, a layer of the north and south edges
set pin [lindex [[$block findBTerm "lk_req_tag\[0\]"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
odb::dbBox_destroy $shape
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] {*}$box

# defect: clk on the west edge at the spine, where release 1.0 had it
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set y [[[$block findBTerm rst_n] getBBox] yMin]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 $y [ord::microns_to_dbu 0.192] [expr {$y + [ord::microns_to_dbu 0.032]}]

# defect: a chain of u_bank1 with its scan input on the west edge
move_pin "scan_in\[33\]" 0

# defect: signals allowed onto M8
set signal_layers M2-M8

# defect: a placement density under the spine's use
set place_density 0.10

# defect: chains planned at 400 flops, for which the top has too few scan ports
set scan_planned_length 400

# defect: a row in the halo above the lower banks
set bank_top [[[$block findInst u_bank0] getBBox] yMax]
odb::dbRow_create $block defect_halo_row $site [ord::microns_to_dbu 20.034] $bank_top R0 HORIZONTAL 400 [$site getWidth]

# defect: a row piece too short for a tap
odb::dbRow_create $block defect_short_row $site [ord::microns_to_dbu 100.008] [ord::microns_to_dbu 150.12] R0 HORIZONTAL 100 [$site getWidth]

# defect: a clock entry row without its east tap
odb::dbInst_destroy [$block findInst clock_entry_tap_2_east]

# A flop of the top's chain 3, at its hundredth place. Repair may have put
# buffers and inverters between two flops of the chain.
proc next_on_chain {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [next_on_chain [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    error "no flop follows [$net getName]"
}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set place 0} {$place < 100} {incr place} {
    set flop [next_on_chain $net]
    set net [[$flop findITerm QN] getNet]
}

# defect: the top's chain 3 cut open at its hundredth flop
[$flop findITerm SI] disconnect

# defect: that flop without its supply
[$flop findITerm VDD] disconnect

# defect: the next flop without its scan enable
[[next_on_chain $net] findITerm SE] disconnect

# defect: a chain of u_bank2 cut at the bank's scan output
[[$block findInst u_bank2] findITerm "scan_out\[5\]"] disconnect

# defect: the AXI unit gathered at the west end of the spine
foreach inst [$block getInsts] {
    if {[string match u_axi.* [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
        $inst setLocation [ord::microns_to_dbu 40.0] [[$inst getBBox] yMin]
    }
}

# two logic cells of the spine
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isSequential] && [$inst findITerm SI] eq "NULL" &&
        ![string match spare_* [$inst getName]]} {
        lappend logic $inst
    }
    if {[llength $logic] == 2} break
}

# defect: a cell of the spine over u_bank2
[lindex $logic 0] setLocation [ord::microns_to_dbu 450.0] [ord::microns_to_dbu 60.0]

# defect: a cell left unplaced
[lindex $logic 1] setPlacementStatus NONE
