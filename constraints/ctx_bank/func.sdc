# ctx_bank, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# scan shift is off in this mode
# The layout flow reads this file with flow_scan_free set to 1 and leaves scan_en free,
# so that the shift paths get hold repair at the functional clock as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

set shift_extra_ps 0
source [file join [file dirname [info script]] bank.sdc]
