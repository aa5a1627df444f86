# thermal_ctx setup repair on the extracted wires of the routed top, by
# threshold swaps alone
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

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc_with_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The clock gates enabled from input ports keep the repair stages' margin for
# flat timing here too, since their paths grew by 10 ps and more from the
# global routes to the extracted wires.
source flow/thermal_ctx/input_gates.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree stays as built, so the repair leaves out its last steps.
repair_timing -setup -sequence vt_swap -setup_margin $routed_setup_margin -skip_last_gasp
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The planned repeaters are kept from the repair, so none of the repair's
# slew fixes reach their nets. Where a line's extracted wire leaves the edge
# at one of its sinks over spine_slew_guard at SS, its driver goes to SLVT,
# which keeps the footprint and drives harder.
set spine_slew_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spine_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {$worst > $spine_slew_guard} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        $inst setDoNotTouch 1
        puts [format "spine slew: %s to SLVT, %.1f ps at %s" [$inst getName] $worst $worst_pin]
        incr spine_slew_swaps
    }
}
puts "spine slew: $spine_slew_swaps drivers to SLVT"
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
