# thermal_ctx, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock tree slew, every corner
set_max_transition 60 -clock_path [get_clocks clk]

# scan shift is off in this mode
# The layout flow reads this file with flow_scan_free set to 1 and leaves scan_en free,
# so that the shift paths get hold repair at the functional clock as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # scan_en is held low in functional mode
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The enable only has to settle within a shift cycle. Shift mode times it
    # with the 2 ns shift budget at 10 ns, so the flow drops its setup checks
    # at this clock and keeps its hold checks.
    set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way. They are leaf
# cells of ctx_bank and exist here only when both levels are timed flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# lookup port, west edge
set lookup_in [get_ports -filter "direction == input" lk_*]
set lookup_out [get_ports -filter "direction == output" lk_*]
set_input_delay {*}$outside -max 400 $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max 400 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# AXI4 read master, east edge
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 550 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 550 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 400 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 400 $test_out
set_output_delay {*}$outside -min 0 $test_out
