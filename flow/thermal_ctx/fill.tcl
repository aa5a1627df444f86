# thermal_ctx fill and the final database

source flow/thermal_ctx/load.tcl

# threshold swaps of the scan feedthroughs and of the setup repair on the
# extracted wires (setup_swaps.tcl)
foreach line [split [string trim [read [open $::env(SWAPS_IN)]]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    # A planned repeater is dont_touch, and a swap keeps it in place.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}
puts "threshold swaps after routing: [llength [split [string trim [read [open $::env(SWAPS_IN)]]] \n]] cells"

# Plain fillers only, since decaps placed after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The DEF is written before any extraction, which would drop the router's patches.
write_db [file rootname $::env(DEF_OUT)].odb
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
