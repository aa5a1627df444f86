# The top's functional constraints with 400 ps more setup uncertainty, which no path can meet
source constraints/thermal_ctx/func.sdc
set_clock_uncertainty -setup 430 [get_clocks clk]
