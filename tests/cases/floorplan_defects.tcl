# Defects for the floorplan check, applied to a placed ctx_bank before it is checked

set block [ord::get_db_block]
set data_srams [lsort -index 0 -real [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst
}]]

# defect: the second data SRAM turns its pins away from its pair's channel
set sram [lindex $data_srams 1 1]
set corner [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setLocation {*}$corner
$sram setPlacementStatus FIRM

# defect: a fill pin in the west half
set pin [lindex [[$block findBTerm "fill_data\[0\]"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 10008 $y0 [expr {10008 + $width}] $y1

# defect: a scan chain cut open at its tenth flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        }
    }
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect

# defect: signals allowed onto M7
set signal_layers M2-M7

# defect: a flop without its supply
[$flop findITerm VDD] disconnect
