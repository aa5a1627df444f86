# Bank port budgets as path limits for the repair stages
#
# The top is timed against the bank's views, whose setup times at the bank
# pins are far easier than the bank's port budget, so repair left long paths
# to far banks with slack to spare and over the top's share of the budget
# (643.6 ps of the fill bus's 640 ps to u_bank0 in release 1.0, 580 ps of
# ar_credit's 570 ps in a spine run). Every input interface of every bank gets
# one maximum delay from the top's registers and input ports, which puts the
# required time at the top's mean arrival plus the interface's budget, and the
# bank outputs get a maximum to the top's ports and registers too (the
# response to u_bank3 took 598.8 ps of its 590 ps with the spares of release
# 1.2, unguarded). A minimum for
# the hold side of the budget cost over 3,000 hold buffers, so the hold side
# is left to the report.
# The limits hold in the repair stages only, never in the constraints that
# sign-off reads.
#
# With propagated clocks the timer counts the launching register's latency
# into the arrival and puts the required time at the limit plus the bank
# pin's latency, less the uncertainty and the view's setup time. The limit is
# therefore the budget plus the top's mean less the latest bank pin, plus
# budget_guard_max for the uncertainty and setup time.

source flow/thermal_ctx/bank_ports.tcl
set budget_version $::env(BANK_BUDGET)
source constraints/ctx_bank/budget_$budget_version.tcl

set guard_mean [mean_clock_arrival clk slow]
set guard_pin 0.0
foreach bank [get_cells -filter "ref_name == ctx_bank" *] {
    set guard_pin [expr {max($guard_pin, [pin_arrival [get_full_name $bank]/clk slow])}]
}
foreach {interface direction patterns} $::bank_port_interfaces {
    if {![dict exists $port_budget $interface]} continue
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet u_bank*/$pattern]
    }
    if {![llength $pins]} continue
    set budget [dict get $port_budget $interface]
    if {$direction eq "in"} {
        set limit [expr {[dict get $budget max] + $guard_mean - $guard_pin + $budget_guard_max}]
        if {$interface in $budget_guard_long_inputs} {
            set limit [expr {$limit - $budget_guard_out}]
        }
        set_max_delay $limit -from [concat [all_registers -clock_pins] [all_inputs]] -to $pins
        puts [format "budget guard %s: %.1f ps at most" $interface $limit]
        continue
    }

    # Outputs are held from the bank's clock pin, without latency. The limit
    # adds the earliest time that the bank's view gives from its clock pin to
    # any of these pins, so that it binds at every one of them. Towards the
    # top's output ports (the scan chains) it takes off budget_guard_out for
    # the rise of these long wires from estimate to extraction, and towards
    # the top's registers budget_guard_max for the uncertainty, while the
    # timer adds the register's setup time.
    set inside 1e9
    foreach pin $pins {
        set arrival [worst_arrival $pin]
        if {$arrival eq ""} continue
        set clock [pin_arrival [get_full_name [get_cells -of_objects $pin]]/clk slow]
        set inside [expr {min($inside, $arrival - $clock)}]
    }
    if {$inside > 1e8} continue
    set limit [expr {[dict get $budget max] + $inside - $budget_guard_out}]
    set_max_delay $limit -ignore_clock_latency -through $pins -to [all_outputs]
    puts [format "budget guard %s to output ports: %.1f ps at most from the bank's clock pin" $interface $limit]
    set limit [expr {[dict get $budget max] + $inside - $budget_guard_max}]
    set_max_delay $limit -ignore_clock_latency -through $pins -to [all_registers -data_pins]
    puts [format "budget guard %s to registers: %.1f ps at most from the bank's clock pin" $interface $limit]
}

# Hold at the ports
# Repair holds every path to hold_margin, and the paths from and to the top's
# ports to hold_port_margin: the port paths run along the longest wires from
# the edge, and lost up to 10 ps of hold from the global routes to the
# extracted wires, where register-to-register paths lost at most 3.2 ps. The
# port delays that the repair sees are moved by the difference; sign-off reads
# the constraints as they are.
set port_extra [expr {$hold_port_margin - $hold_margin}]
if {$port_extra > 0} {
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -min [expr {-$port_extra}] \
        [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set_output_delay {*}$reference -min [expr {-$port_extra}] [all_outputs]
    puts [format "hold at the ports: %.1f ps more than the %.1f ps margin" $port_extra $hold_margin]
}

source flow/thermal_ctx/input_gates.tcl
