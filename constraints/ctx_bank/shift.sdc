# ctx_bank, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# The scan ports run straight to the top's own pins, so every port gets the top's
# 2000 ps shift budget on top of its functional budget.
set shift_extra_ps 2000
source [file join [file dirname [info script]] bank.sdc]
