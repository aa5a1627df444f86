# thermal_ctx, the top level with eight ctx_bank instances

kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

# the top's share of the 3% static drop per rail; each bank holds 1.0%
[limits]
ir_drop_pct = 2.0

# the top routes signals on M1 to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# lookup port, west edge, beside the packet pipeline
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4 read port, east edge, facing the host interface
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# hit latency, request to response, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# one lookup accepted per cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# misses complete at up to eight times the walk count per host round trip
[[goal]]
figure = "miss_completion_share"
value = "bench_misses_per_rtt / (8 * bench_walks)"
min = 0.9

# The top's outline at RTL freeze: four bank columns at a 184.32 um step
# (10 um channels), two bank rows and a 65.07 um spine, a 731.48 x 302.67 um die
[[goal]]
figure = "die_area_um2"
max = 221400
