# ctx_bank, constraints shared by both modes

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
# The bank's timing views are written with timing_view set to 1 and leave these out,
# because in the top the spine's own cells and wires drive and load the ports.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

set outside [at_mean_arrival clk]

# request port, west half
set request_in [get_ports -filter "direction == input" req_*]
set request_out [get_ports -filter "direction == output" req_*]
set_input_delay {*}$outside -max $outside_ps $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $outside_ps $request_out
set_output_delay {*}$outside -min 0 $request_out

# response port, west half
set response_in [get_ports -filter "direction == input" rsp_*]
set response_out [get_ports -filter "direction == output" rsp_*]
set_input_delay {*}$outside -max $outside_ps $response_in
set_input_delay {*}$outside -min 0 $response_in
set_output_delay {*}$outside -max $outside_ps $response_out
set_output_delay {*}$outside -min 0 $response_out

# read requests, east half
set read_in [get_ports -filter "direction == input" ar_*]
set read_out [get_ports -filter "direction == output" ar_*]
set_input_delay {*}$outside -max $outside_ps $read_in
set_input_delay {*}$outside -min 0 $read_in
set_output_delay {*}$outside -max $outside_ps $read_out
set_output_delay {*}$outside -min 0 $read_out

# fill bus, east half
set fill_in [get_ports fill_*]
set_input_delay {*}$outside -max $outside_ps $fill_in
set_input_delay {*}$outside -min 0 $fill_in

# configuration bus and bank number
set config_in [get_ports {cfg_* bank_id[*]}]
set_input_delay {*}$outside -max $outside_ps $config_in
set_input_delay {*}$outside -min 0 $config_in

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $outside_ps $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $outside_ps $test_out
set_output_delay {*}$outside -min 0 $test_out
