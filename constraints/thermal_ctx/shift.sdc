# thermal_ctx, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock tree slew, every corner
set_max_transition 60 -clock_path [get_clocks clk]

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

# every port, 2 ns each way
set outside [at_mean_arrival clk]
set shift_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $shift_in
set_input_delay {*}$outside -min 0 $shift_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
