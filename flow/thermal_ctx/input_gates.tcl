# Clock gates enabled from the top's input ports
# Flat timing counts the inputs' budgets from the mean arrival over the
# registers of both levels, and the banks' registers, six in seven of them,
# sit behind the bank's own tree. That reference lies about 27 ps after the
# top's. The tightest input paths end at clock gates, whose clock comes early,
# so the repair asks those gates for input_setup_margin more setup slack.
proc gate_enable_from_input {enable} {
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] < 0 && [get_full_name $start] ne "clk"} {
            return 1
        }
    }
    return 0
}
set held_gates 0
foreach enable [get_pins -quiet -hierarchical */ENA] {
    if {![gate_enable_from_input $enable]} continue
    set gate [get_cells -of_objects $enable]
    set_clock_uncertainty -setup [expr {30 + $input_setup_margin}] [get_pins -of_objects $gate -filter "name == CLK"]
    incr held_gates
}
puts [format "clock gates enabled from input ports: %d, held to %.0f ps more setup slack" $held_gates $input_setup_margin]

