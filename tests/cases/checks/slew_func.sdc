# The bank's functional constraints with a clock-path slew limit that no tree meets
source constraints/ctx_bank/func.sdc
set_max_transition -clock_path 20 [get_clocks clk]
