# ctx_bank, constraints shared by both modes

# clock
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition 60 -clock_path [all_clocks]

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

# port budget
# One budget serves all eight banks. BANK_BUDGET picks its version, and the
# revised one, 2, is the default.
set budget_version 2
if {[info exists ::env(BANK_BUDGET)] && $::env(BANK_BUDGET) ne ""} {
    set budget_version $::env(BANK_BUDGET)
}
source [file join [file dirname [info script]] budget_$budget_version.tcl]

proc budget {interface bound} {
    upvar 1 port_budget port_budget shift_extra_ps shift_extra_ps
    set delay [dict get $port_budget $interface $bound]
    if {$bound eq "max"} {
        set delay [expr {$delay + $shift_extra_ps}]
    }
    return $delay
}

set outside [at_mean_arrival clk]

# request port, west half
set request_in [get_ports -filter "direction == input" req_*]
set request_out [get_ports -filter "direction == output" req_*]
set_input_delay {*}$outside -max [budget request max] $request_in
set_input_delay {*}$outside -min [budget request min] $request_in
set_output_delay {*}$outside -max [budget req_credit max] $request_out
set_output_delay {*}$outside -min [budget req_credit min] $request_out

# response port, west half
set response_in [get_ports -filter "direction == input" rsp_*]
set response_out [get_ports -filter "direction == output" rsp_*]
set_input_delay {*}$outside -max [budget rsp_credit max] $response_in
set_input_delay {*}$outside -min [budget rsp_credit min] $response_in
set_output_delay {*}$outside -max [budget response max] $response_out
set_output_delay {*}$outside -min [budget response min] $response_out

# read requests, east half
set read_in [get_ports -filter "direction == input" ar_*]
set read_out [get_ports -filter "direction == output" ar_*]
set_input_delay {*}$outside -max [budget ar_credit max] $read_in
set_input_delay {*}$outside -min [budget ar_credit min] $read_in
set_output_delay {*}$outside -max [budget read max] $read_out
set_output_delay {*}$outside -min [budget read min] $read_out

# fill bus, east half
set fill_in [get_ports fill_*]
set_input_delay {*}$outside -max [budget fill max] $fill_in
set_input_delay {*}$outside -min [budget fill min] $fill_in

# configuration bus and bank number
set config_in [get_ports {cfg_* bank_id[*]}]
set_input_delay {*}$outside -max [budget config max] $config_in
set_input_delay {*}$outside -min [budget config min] $config_in

# reset
set reset_in [get_ports rst_n]
set_input_delay {*}$outside -max [budget reset max] $reset_in
set_input_delay {*}$outside -min [budget reset min] $reset_in

# scan
# In functional mode scan_en is held low, so nothing that enters at scan_in is
# captured and scan_out carries no data, yet the paths are still timed at the
# functional clock. They get the top's time like any other port, so that
# neither level needs an exception on them.
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [budget scan_in max] $scan_in
set_input_delay {*}$outside -min [budget scan_in min] $scan_in
set_output_delay {*}$outside -max [budget scan_out max] $scan_out
set_output_delay {*}$outside -min [budget scan_out min] $scan_out
