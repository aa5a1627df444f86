# Synthesis of one level with gatesyn, driven by the variables of tools/tools.mk

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The primary threshold comes first and the SRAM views last, because the first
# Liberty file sets the time unit (ps) and the SRAM views count in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets count from the mean clock arrival at the registers, so the
# clock tree's delay cancels at the ports and is left out of the estimate.
set_layout_estimate -figures {latency 0}

# registers and gates
# Registers keep their names and are never joined or inverted, so that the
# sign-off register check and the equivalence checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# A hardened block below this level stays a box.
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
    foreach module $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_OUT)/stages

report_results
report_estimate -path_count 4 > $::env(SYNTH_OUT)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cells.txt
write_netlist $::env(SYNTH_OUT)/$::env(SYNTH_TOP).v
