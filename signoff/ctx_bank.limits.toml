# ctx_bank, the hardened bank partition placed eight times

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells of one bank
cells = 52000

# the bank's share of the 3% static drop per rail; the top holds 2.0%
[limits]
ir_drop_pct = 1.0

# banks route signals on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The bank's outline at RTL freeze: a 1.5:1 core at 54% starting utilization,
# 171.72 x 114.48 um, and a 173.88 x 116.64 um die
[[goal]]
figure = "die_area_um2"
max = 20300
