# thermal_ctx threshold swaps on the routed top: the scan feedthroughs, and
# setup repair on the extracted wires
#
# The global routes misread some paths, which extraction then shows late. A
# swap to a faster flavour of the same cell keeps its footprint and pins, so
# the routing stands. The swaps go out as a list that the fill stage applies,
# because an extraction in that session would drop the router's patches.

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# scan feedthroughs
# The feedthroughs between the top's scan ports and the banks' scan pins run
# the length of the spine, and came out over their budget on the extracted
# wires (scan_out by up to 9.7 ps in release 1.1, scan_in by 32.7 ps with the
# spares of release 1.2), where setup repair could not reach them on the
# estimated ones. Their buffers and inverters take the SLVT flavour, and hold
# delay cells on them stay as they are.
proc feedthrough_cells {bank iterm} {
    set cells {}
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads [lmap load [$net getITerms] {
                if {[$load isOutputSignal] || [$load getInst] eq $bank} continue
                set load
            }]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} break
            lappend cells $cell
            set net [[$cell findITerm Y] getNet]
        }
    } else {
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
            set cell [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} break
            lappend cells $cell
            set net [[$cell findITerm A] getNet]
        }
    }
    return $cells
}

set swapped 0
foreach bank [[ord::get_db_block] getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    foreach iterm [$bank getITerms] {
        if {![string match scan_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach cell [feedthrough_cells $bank $iterm] {
            set master [[$cell getMaster] getName]
            if {![regexp {^(BUF|INV).*_ASAP7_75t_(R|L)$} $master]} continue
            set fast [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
            if {$fast ne "NULL"} {
                $cell swapMaster $fast
                incr swapped
            }
        }
    }
}
puts "scan feedthroughs: $swapped cells to SLVT"

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc_with_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree stays as built, so the repair leaves out its last steps.
repair_timing -setup -sequence vt_swap -setup_margin $routed_setup_margin -skip_last_gasp
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source flow/thermal_ctx/bank_ports.tcl
report_bank_ports $::env(PORTS_OUT) slow

set swaps [open $::env(SWAPS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        puts $swaps [list [$inst getName] $master]
    }
}
close $swaps
