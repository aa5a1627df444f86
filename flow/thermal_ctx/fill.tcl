# thermal_ctx fill and the final database

source flow/thermal_ctx/load.tcl

# scan output feedthroughs
# The feedthroughs from the banks' scan outputs to the top's scan_out ports
# came out up to 9.7 ps over their budget on the extracted wires, where setup
# repair could not reach them on the estimated ones. Their buffers and
# inverters take the SLVT flavour of the same cell, whose footprint and pins
# are the same, so the routing stands.
set swapped 0
foreach bank [[ord::get_db_block] getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    foreach iterm [$bank getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads [lmap load [$net getITerms] {
                if {[$load isOutputSignal] || [$load getInst] eq $bank} continue
                set load
            }]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            set master [[$cell getMaster] getName]
            if {![regexp {^(BUF|INV)[^_]*_ASAP7_75t_(R|L)$} $master]} break
            set fast [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
            if {$fast ne "NULL"} {
                $cell swapMaster $fast
                incr swapped
            }
            set net [[$cell findITerm Y] getNet]
        }
    }
}
puts "scan output feedthroughs: $swapped cells to SLVT"

# setup repair on extracted wires
foreach line [split [string trim [read [open $::env(SWAPS_IN)]]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "setup repair on extracted wires: [llength [split [string trim [read [open $::env(SWAPS_IN)]]] \n]] cells swapped"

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
