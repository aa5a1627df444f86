# Settings shared by the top's sign-off configurations: the release's own and
# that of its metal-only ECO

include = "signoff/thermal_ctx.limits.toml"

# The layout takes its own copies of the bank's views, which follow those that
# the bank's flow writes.
[vars]
bank_views = "build/top/bank"

[[mode]]
name = "func"
sdc = ["constraints/thermal_ctx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thermal_ctx/shift.sdc"]

[[macro]]
name = "ctx_bank"
lef = "$bank_views/ctx_bank.lef"
gds = "$bank_views/ctx_bank.gds"
lib = { slow = "$bank_views/ctx_bank_slow.lib", typical = "$bank_views/ctx_bank_typical.lib", fast = "$bank_views/ctx_bank_fast.lib" }
report = "build/bank/signoff/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The layout flow swaps the top's own flops for their scan twins and stitches
# its chains, so scan_en is held low for the comparison and the chain pins of
# the top are rewired. The banks' chains pass through the netlist unchanged.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first placement"

# Bucket addresses are 64-byte aligned, so the low address bits are tied.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read is one full 64-byte beat at an aligned address"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat, so every beat is the last"

# Power comes in at modelled bumps on M9, never over all the straps. The bumps
# stand on a checkerboard centred on the die: each rail has a bump every 50 um
# in both directions, and the VSS bumps sit 25 um from the VDD bumps in x and
# y. A bump is a 16 um pad, joined to every M9 strap of its own net that lies
# wholly under it (two or three, since a net's straps are 6.144 um apart), and
# it feeds each of them at three points 6 um apart. A single point would
# overstate the drop right beside each bump.
#
# The pitch is set for the top's share of the drop, 2.0% of 0.7 V (14 mV).
# The die draws about 0.29 W (284 mW in the banks and about 6 mW in the
# spine), or 1.3 W/mm2 over 0.22 mm2, so a 50 um pitch gives 90 VDD bumps of
# about 4.6 mA each. The drop analysis of the routed top confirms the pitch.
[power]
# Each bank draws what its own sign-off run measured on the workload, since
# its Liberty view carries no power.
macro_mw.ctx_bank = 35.52
# bump sources, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 10.877, 20.335], ["M9", 10.877, 26.335], ["M9", 10.877, 32.335], ["M9", 17.021, 20.335],
  ["M9", 17.021, 26.335], ["M9", 17.021, 32.335], ["M9", 10.877, 70.335], ["M9", 10.877, 76.335],
  ["M9", 10.877, 82.335], ["M9", 17.021, 70.335], ["M9", 17.021, 76.335], ["M9", 17.021, 82.335],
  ["M9", 10.877, 120.335], ["M9", 10.877, 126.335], ["M9", 10.877, 132.335], ["M9", 17.021, 120.335],
  ["M9", 17.021, 126.335], ["M9", 17.021, 132.335], ["M9", 10.877, 170.335], ["M9", 10.877, 176.335],
  ["M9", 10.877, 182.335], ["M9", 17.021, 170.335], ["M9", 17.021, 176.335], ["M9", 17.021, 182.335],
  ["M9", 10.877, 220.335], ["M9", 10.877, 226.335], ["M9", 10.877, 232.335], ["M9", 17.021, 220.335],
  ["M9", 17.021, 226.335], ["M9", 17.021, 232.335], ["M9", 10.877, 270.335], ["M9", 10.877, 276.335],
  ["M9", 10.877, 282.335], ["M9", 17.021, 270.335], ["M9", 17.021, 276.335], ["M9", 17.021, 282.335],
  ["M9", 60.029, 20.335], ["M9", 60.029, 26.335], ["M9", 60.029, 32.335], ["M9", 66.173, 20.335],
  ["M9", 66.173, 26.335], ["M9", 66.173, 32.335], ["M9", 72.317, 20.335], ["M9", 72.317, 26.335],
  ["M9", 72.317, 32.335], ["M9", 60.029, 70.335], ["M9", 60.029, 76.335], ["M9", 60.029, 82.335],
  ["M9", 66.173, 70.335], ["M9", 66.173, 76.335], ["M9", 66.173, 82.335], ["M9", 72.317, 70.335],
  ["M9", 72.317, 76.335], ["M9", 72.317, 82.335], ["M9", 60.029, 120.335], ["M9", 60.029, 126.335],
  ["M9", 60.029, 132.335], ["M9", 66.173, 120.335], ["M9", 66.173, 126.335], ["M9", 66.173, 132.335],
  ["M9", 72.317, 120.335], ["M9", 72.317, 126.335], ["M9", 72.317, 132.335], ["M9", 60.029, 170.335],
  ["M9", 60.029, 176.335], ["M9", 60.029, 182.335], ["M9", 66.173, 170.335], ["M9", 66.173, 176.335],
  ["M9", 66.173, 182.335], ["M9", 72.317, 170.335], ["M9", 72.317, 176.335], ["M9", 72.317, 182.335],
  ["M9", 60.029, 220.335], ["M9", 60.029, 226.335], ["M9", 60.029, 232.335], ["M9", 66.173, 220.335],
  ["M9", 66.173, 226.335], ["M9", 66.173, 232.335], ["M9", 72.317, 220.335], ["M9", 72.317, 226.335],
  ["M9", 72.317, 232.335], ["M9", 60.029, 270.335], ["M9", 60.029, 276.335], ["M9", 60.029, 282.335],
  ["M9", 66.173, 270.335], ["M9", 66.173, 276.335], ["M9", 66.173, 282.335], ["M9", 72.317, 270.335],
  ["M9", 72.317, 276.335], ["M9", 72.317, 282.335], ["M9", 109.181, 20.335], ["M9", 109.181, 26.335],
  ["M9", 109.181, 32.335], ["M9", 115.325, 20.335], ["M9", 115.325, 26.335], ["M9", 115.325, 32.335],
  ["M9", 121.469, 20.335], ["M9", 121.469, 26.335], ["M9", 121.469, 32.335], ["M9", 109.181, 70.335],
  ["M9", 109.181, 76.335], ["M9", 109.181, 82.335], ["M9", 115.325, 70.335], ["M9", 115.325, 76.335],
  ["M9", 115.325, 82.335], ["M9", 121.469, 70.335], ["M9", 121.469, 76.335], ["M9", 121.469, 82.335],
  ["M9", 109.181, 120.335], ["M9", 109.181, 126.335], ["M9", 109.181, 132.335], ["M9", 115.325, 120.335],
  ["M9", 115.325, 126.335], ["M9", 115.325, 132.335], ["M9", 121.469, 120.335], ["M9", 121.469, 126.335],
  ["M9", 121.469, 132.335], ["M9", 109.181, 170.335], ["M9", 109.181, 176.335], ["M9", 109.181, 182.335],
  ["M9", 115.325, 170.335], ["M9", 115.325, 176.335], ["M9", 115.325, 182.335], ["M9", 121.469, 170.335],
  ["M9", 121.469, 176.335], ["M9", 121.469, 182.335], ["M9", 109.181, 220.335], ["M9", 109.181, 226.335],
  ["M9", 109.181, 232.335], ["M9", 115.325, 220.335], ["M9", 115.325, 226.335], ["M9", 115.325, 232.335],
  ["M9", 121.469, 220.335], ["M9", 121.469, 226.335], ["M9", 121.469, 232.335], ["M9", 109.181, 270.335],
  ["M9", 109.181, 276.335], ["M9", 109.181, 282.335], ["M9", 115.325, 270.335], ["M9", 115.325, 276.335],
  ["M9", 115.325, 282.335], ["M9", 121.469, 270.335], ["M9", 121.469, 276.335], ["M9", 121.469, 282.335],
  ["M9", 164.477, 20.335], ["M9", 164.477, 26.335], ["M9", 164.477, 32.335], ["M9", 170.621, 20.335],
  ["M9", 170.621, 26.335], ["M9", 170.621, 32.335], ["M9", 164.477, 70.335], ["M9", 164.477, 76.335],
  ["M9", 164.477, 82.335], ["M9", 170.621, 70.335], ["M9", 170.621, 76.335], ["M9", 170.621, 82.335],
  ["M9", 164.477, 120.335], ["M9", 164.477, 126.335], ["M9", 164.477, 132.335], ["M9", 170.621, 120.335],
  ["M9", 170.621, 126.335], ["M9", 170.621, 132.335], ["M9", 164.477, 170.335], ["M9", 164.477, 176.335],
  ["M9", 164.477, 182.335], ["M9", 170.621, 170.335], ["M9", 170.621, 176.335], ["M9", 170.621, 182.335],
  ["M9", 164.477, 220.335], ["M9", 164.477, 226.335], ["M9", 164.477, 232.335], ["M9", 170.621, 220.335],
  ["M9", 170.621, 226.335], ["M9", 170.621, 232.335], ["M9", 164.477, 270.335], ["M9", 164.477, 276.335],
  ["M9", 164.477, 282.335], ["M9", 170.621, 270.335], ["M9", 170.621, 276.335], ["M9", 170.621, 282.335],
  ["M9", 213.629, 20.335], ["M9", 213.629, 26.335], ["M9", 213.629, 32.335], ["M9", 219.773, 20.335],
  ["M9", 219.773, 26.335], ["M9", 219.773, 32.335], ["M9", 213.629, 70.335], ["M9", 213.629, 76.335],
  ["M9", 213.629, 82.335], ["M9", 219.773, 70.335], ["M9", 219.773, 76.335], ["M9", 219.773, 82.335],
  ["M9", 213.629, 120.335], ["M9", 213.629, 126.335], ["M9", 213.629, 132.335], ["M9", 219.773, 120.335],
  ["M9", 219.773, 126.335], ["M9", 219.773, 132.335], ["M9", 213.629, 170.335], ["M9", 213.629, 176.335],
  ["M9", 213.629, 182.335], ["M9", 219.773, 170.335], ["M9", 219.773, 176.335], ["M9", 219.773, 182.335],
  ["M9", 213.629, 220.335], ["M9", 213.629, 226.335], ["M9", 213.629, 232.335], ["M9", 219.773, 220.335],
  ["M9", 219.773, 226.335], ["M9", 219.773, 232.335], ["M9", 213.629, 270.335], ["M9", 213.629, 276.335],
  ["M9", 213.629, 282.335], ["M9", 219.773, 270.335], ["M9", 219.773, 276.335], ["M9", 219.773, 282.335],
  ["M9", 262.781, 20.335], ["M9", 262.781, 26.335], ["M9", 262.781, 32.335], ["M9", 268.925, 20.335],
  ["M9", 268.925, 26.335], ["M9", 268.925, 32.335], ["M9", 262.781, 70.335], ["M9", 262.781, 76.335],
  ["M9", 262.781, 82.335], ["M9", 268.925, 70.335], ["M9", 268.925, 76.335], ["M9", 268.925, 82.335],
  ["M9", 262.781, 120.335], ["M9", 262.781, 126.335], ["M9", 262.781, 132.335], ["M9", 268.925, 120.335],
  ["M9", 268.925, 126.335], ["M9", 268.925, 132.335], ["M9", 262.781, 170.335], ["M9", 262.781, 176.335],
  ["M9", 262.781, 182.335], ["M9", 268.925, 170.335], ["M9", 268.925, 176.335], ["M9", 268.925, 182.335],
  ["M9", 262.781, 220.335], ["M9", 262.781, 226.335], ["M9", 262.781, 232.335], ["M9", 268.925, 220.335],
  ["M9", 268.925, 226.335], ["M9", 268.925, 232.335], ["M9", 262.781, 270.335], ["M9", 262.781, 276.335],
  ["M9", 262.781, 282.335], ["M9", 268.925, 270.335], ["M9", 268.925, 276.335], ["M9", 268.925, 282.335],
  ["M9", 311.933, 20.335], ["M9", 311.933, 26.335], ["M9", 311.933, 32.335], ["M9", 318.077, 20.335],
  ["M9", 318.077, 26.335], ["M9", 318.077, 32.335], ["M9", 311.933, 70.335], ["M9", 311.933, 76.335],
  ["M9", 311.933, 82.335], ["M9", 318.077, 70.335], ["M9", 318.077, 76.335], ["M9", 318.077, 82.335],
  ["M9", 311.933, 120.335], ["M9", 311.933, 126.335], ["M9", 311.933, 132.335], ["M9", 318.077, 120.335],
  ["M9", 318.077, 126.335], ["M9", 318.077, 132.335], ["M9", 311.933, 170.335], ["M9", 311.933, 176.335],
  ["M9", 311.933, 182.335], ["M9", 318.077, 170.335], ["M9", 318.077, 176.335], ["M9", 318.077, 182.335],
  ["M9", 311.933, 220.335], ["M9", 311.933, 226.335], ["M9", 311.933, 232.335], ["M9", 318.077, 220.335],
  ["M9", 318.077, 226.335], ["M9", 318.077, 232.335], ["M9", 311.933, 270.335], ["M9", 311.933, 276.335],
  ["M9", 311.933, 282.335], ["M9", 318.077, 270.335], ["M9", 318.077, 276.335], ["M9", 318.077, 282.335],
  ["M9", 361.085, 20.335], ["M9", 361.085, 26.335], ["M9", 361.085, 32.335], ["M9", 367.229, 20.335],
  ["M9", 367.229, 26.335], ["M9", 367.229, 32.335], ["M9", 361.085, 70.335], ["M9", 361.085, 76.335],
  ["M9", 361.085, 82.335], ["M9", 367.229, 70.335], ["M9", 367.229, 76.335], ["M9", 367.229, 82.335],
  ["M9", 361.085, 120.335], ["M9", 361.085, 126.335], ["M9", 361.085, 132.335], ["M9", 367.229, 120.335],
  ["M9", 367.229, 126.335], ["M9", 367.229, 132.335], ["M9", 361.085, 170.335], ["M9", 361.085, 176.335],
  ["M9", 361.085, 182.335], ["M9", 367.229, 170.335], ["M9", 367.229, 176.335], ["M9", 367.229, 182.335],
  ["M9", 361.085, 220.335], ["M9", 361.085, 226.335], ["M9", 361.085, 232.335], ["M9", 367.229, 220.335],
  ["M9", 367.229, 226.335], ["M9", 367.229, 232.335], ["M9", 361.085, 270.335], ["M9", 361.085, 276.335],
  ["M9", 361.085, 282.335], ["M9", 367.229, 270.335], ["M9", 367.229, 276.335], ["M9", 367.229, 282.335],
  ["M9", 410.237, 20.335], ["M9", 410.237, 26.335], ["M9", 410.237, 32.335], ["M9", 416.381, 20.335],
  ["M9", 416.381, 26.335], ["M9", 416.381, 32.335], ["M9", 422.525, 20.335], ["M9", 422.525, 26.335],
  ["M9", 422.525, 32.335], ["M9", 410.237, 70.335], ["M9", 410.237, 76.335], ["M9", 410.237, 82.335],
  ["M9", 416.381, 70.335], ["M9", 416.381, 76.335], ["M9", 416.381, 82.335], ["M9", 422.525, 70.335],
  ["M9", 422.525, 76.335], ["M9", 422.525, 82.335], ["M9", 410.237, 120.335], ["M9", 410.237, 126.335],
  ["M9", 410.237, 132.335], ["M9", 416.381, 120.335], ["M9", 416.381, 126.335], ["M9", 416.381, 132.335],
  ["M9", 422.525, 120.335], ["M9", 422.525, 126.335], ["M9", 422.525, 132.335], ["M9", 410.237, 170.335],
  ["M9", 410.237, 176.335], ["M9", 410.237, 182.335], ["M9", 416.381, 170.335], ["M9", 416.381, 176.335],
  ["M9", 416.381, 182.335], ["M9", 422.525, 170.335], ["M9", 422.525, 176.335], ["M9", 422.525, 182.335],
  ["M9", 410.237, 220.335], ["M9", 410.237, 226.335], ["M9", 410.237, 232.335], ["M9", 416.381, 220.335],
  ["M9", 416.381, 226.335], ["M9", 416.381, 232.335], ["M9", 422.525, 220.335], ["M9", 422.525, 226.335],
  ["M9", 422.525, 232.335], ["M9", 410.237, 270.335], ["M9", 410.237, 276.335], ["M9", 410.237, 282.335],
  ["M9", 416.381, 270.335], ["M9", 416.381, 276.335], ["M9", 416.381, 282.335], ["M9", 422.525, 270.335],
  ["M9", 422.525, 276.335], ["M9", 422.525, 282.335], ["M9", 459.389, 20.335], ["M9", 459.389, 26.335],
  ["M9", 459.389, 32.335], ["M9", 465.533, 20.335], ["M9", 465.533, 26.335], ["M9", 465.533, 32.335],
  ["M9", 471.677, 20.335], ["M9", 471.677, 26.335], ["M9", 471.677, 32.335], ["M9", 459.389, 70.335],
  ["M9", 459.389, 76.335], ["M9", 459.389, 82.335], ["M9", 465.533, 70.335], ["M9", 465.533, 76.335],
  ["M9", 465.533, 82.335], ["M9", 471.677, 70.335], ["M9", 471.677, 76.335], ["M9", 471.677, 82.335],
  ["M9", 459.389, 120.335], ["M9", 459.389, 126.335], ["M9", 459.389, 132.335], ["M9", 465.533, 120.335],
  ["M9", 465.533, 126.335], ["M9", 465.533, 132.335], ["M9", 471.677, 120.335], ["M9", 471.677, 126.335],
  ["M9", 471.677, 132.335], ["M9", 459.389, 170.335], ["M9", 459.389, 176.335], ["M9", 459.389, 182.335],
  ["M9", 465.533, 170.335], ["M9", 465.533, 176.335], ["M9", 465.533, 182.335], ["M9", 471.677, 170.335],
  ["M9", 471.677, 176.335], ["M9", 471.677, 182.335], ["M9", 459.389, 220.335], ["M9", 459.389, 226.335],
  ["M9", 459.389, 232.335], ["M9", 465.533, 220.335], ["M9", 465.533, 226.335], ["M9", 465.533, 232.335],
  ["M9", 471.677, 220.335], ["M9", 471.677, 226.335], ["M9", 471.677, 232.335], ["M9", 459.389, 270.335],
  ["M9", 459.389, 276.335], ["M9", 459.389, 282.335], ["M9", 465.533, 270.335], ["M9", 465.533, 276.335],
  ["M9", 465.533, 282.335], ["M9", 471.677, 270.335], ["M9", 471.677, 276.335], ["M9", 471.677, 282.335],
  ["M9", 514.685, 20.335], ["M9", 514.685, 26.335], ["M9", 514.685, 32.335], ["M9", 520.829, 20.335],
  ["M9", 520.829, 26.335], ["M9", 520.829, 32.335], ["M9", 514.685, 70.335], ["M9", 514.685, 76.335],
  ["M9", 514.685, 82.335], ["M9", 520.829, 70.335], ["M9", 520.829, 76.335], ["M9", 520.829, 82.335],
  ["M9", 514.685, 120.335], ["M9", 514.685, 126.335], ["M9", 514.685, 132.335], ["M9", 520.829, 120.335],
  ["M9", 520.829, 126.335], ["M9", 520.829, 132.335], ["M9", 514.685, 170.335], ["M9", 514.685, 176.335],
  ["M9", 514.685, 182.335], ["M9", 520.829, 170.335], ["M9", 520.829, 176.335], ["M9", 520.829, 182.335],
  ["M9", 514.685, 220.335], ["M9", 514.685, 226.335], ["M9", 514.685, 232.335], ["M9", 520.829, 220.335],
  ["M9", 520.829, 226.335], ["M9", 520.829, 232.335], ["M9", 514.685, 270.335], ["M9", 514.685, 276.335],
  ["M9", 514.685, 282.335], ["M9", 520.829, 270.335], ["M9", 520.829, 276.335], ["M9", 520.829, 282.335],
  ["M9", 563.837, 20.335], ["M9", 563.837, 26.335], ["M9", 563.837, 32.335], ["M9", 569.981, 20.335],
  ["M9", 569.981, 26.335], ["M9", 569.981, 32.335], ["M9", 563.837, 70.335], ["M9", 563.837, 76.335],
  ["M9", 563.837, 82.335], ["M9", 569.981, 70.335], ["M9", 569.981, 76.335], ["M9", 569.981, 82.335],
  ["M9", 563.837, 120.335], ["M9", 563.837, 126.335], ["M9", 563.837, 132.335], ["M9", 569.981, 120.335],
  ["M9", 569.981, 126.335], ["M9", 569.981, 132.335], ["M9", 563.837, 170.335], ["M9", 563.837, 176.335],
  ["M9", 563.837, 182.335], ["M9", 569.981, 170.335], ["M9", 569.981, 176.335], ["M9", 569.981, 182.335],
  ["M9", 563.837, 220.335], ["M9", 563.837, 226.335], ["M9", 563.837, 232.335], ["M9", 569.981, 220.335],
  ["M9", 569.981, 226.335], ["M9", 569.981, 232.335], ["M9", 563.837, 270.335], ["M9", 563.837, 276.335],
  ["M9", 563.837, 282.335], ["M9", 569.981, 270.335], ["M9", 569.981, 276.335], ["M9", 569.981, 282.335],
  ["M9", 612.989, 20.335], ["M9", 612.989, 26.335], ["M9", 612.989, 32.335], ["M9", 619.133, 20.335],
  ["M9", 619.133, 26.335], ["M9", 619.133, 32.335], ["M9", 612.989, 70.335], ["M9", 612.989, 76.335],
  ["M9", 612.989, 82.335], ["M9", 619.133, 70.335], ["M9", 619.133, 76.335], ["M9", 619.133, 82.335],
  ["M9", 612.989, 120.335], ["M9", 612.989, 126.335], ["M9", 612.989, 132.335], ["M9", 619.133, 120.335],
  ["M9", 619.133, 126.335], ["M9", 619.133, 132.335], ["M9", 612.989, 170.335], ["M9", 612.989, 176.335],
  ["M9", 612.989, 182.335], ["M9", 619.133, 170.335], ["M9", 619.133, 176.335], ["M9", 619.133, 182.335],
  ["M9", 612.989, 220.335], ["M9", 612.989, 226.335], ["M9", 612.989, 232.335], ["M9", 619.133, 220.335],
  ["M9", 619.133, 226.335], ["M9", 619.133, 232.335], ["M9", 612.989, 270.335], ["M9", 612.989, 276.335],
  ["M9", 612.989, 282.335], ["M9", 619.133, 270.335], ["M9", 619.133, 276.335], ["M9", 619.133, 282.335],
  ["M9", 662.141, 20.335], ["M9", 662.141, 26.335], ["M9", 662.141, 32.335], ["M9", 668.285, 20.335],
  ["M9", 668.285, 26.335], ["M9", 668.285, 32.335], ["M9", 662.141, 70.335], ["M9", 662.141, 76.335],
  ["M9", 662.141, 82.335], ["M9", 668.285, 70.335], ["M9", 668.285, 76.335], ["M9", 668.285, 82.335],
  ["M9", 662.141, 120.335], ["M9", 662.141, 126.335], ["M9", 662.141, 132.335], ["M9", 668.285, 120.335],
  ["M9", 668.285, 126.335], ["M9", 668.285, 132.335], ["M9", 662.141, 170.335], ["M9", 662.141, 176.335],
  ["M9", 662.141, 182.335], ["M9", 668.285, 170.335], ["M9", 668.285, 176.335], ["M9", 668.285, 182.335],
  ["M9", 662.141, 220.335], ["M9", 662.141, 226.335], ["M9", 662.141, 232.335], ["M9", 668.285, 220.335],
  ["M9", 668.285, 226.335], ["M9", 668.285, 232.335], ["M9", 662.141, 270.335], ["M9", 662.141, 276.335],
  ["M9", 662.141, 282.335], ["M9", 668.285, 270.335], ["M9", 668.285, 276.335], ["M9", 668.285, 282.335],
  ["M9", 711.293, 20.335], ["M9", 711.293, 26.335], ["M9", 711.293, 32.335], ["M9", 717.437, 20.335],
  ["M9", 717.437, 26.335], ["M9", 717.437, 32.335], ["M9", 711.293, 70.335], ["M9", 711.293, 76.335],
  ["M9", 711.293, 82.335], ["M9", 717.437, 70.335], ["M9", 717.437, 76.335], ["M9", 717.437, 82.335],
  ["M9", 711.293, 120.335], ["M9", 711.293, 126.335], ["M9", 711.293, 132.335], ["M9", 717.437, 120.335],
  ["M9", 717.437, 126.335], ["M9", 717.437, 132.335], ["M9", 711.293, 170.335], ["M9", 711.293, 176.335],
  ["M9", 711.293, 182.335], ["M9", 717.437, 170.335], ["M9", 717.437, 176.335], ["M9", 717.437, 182.335],
  ["M9", 711.293, 220.335], ["M9", 711.293, 226.335], ["M9", 711.293, 232.335], ["M9", 717.437, 220.335],
  ["M9", 717.437, 226.335], ["M9", 717.437, 232.335], ["M9", 711.293, 270.335], ["M9", 711.293, 276.335],
  ["M9", 711.293, 282.335], ["M9", 717.437, 270.335], ["M9", 717.437, 276.335], ["M9", 717.437, 282.335],
]
sources.VSS = [
  ["M9", 38.587, 45.335], ["M9", 38.587, 51.335], ["M9", 38.587, 57.335], ["M9", 44.731, 45.335],
  ["M9", 44.731, 51.335], ["M9", 44.731, 57.335], ["M9", 38.587, 95.335], ["M9", 38.587, 101.335],
  ["M9", 38.587, 107.335], ["M9", 44.731, 95.335], ["M9", 44.731, 101.335], ["M9", 44.731, 107.335],
  ["M9", 38.587, 145.335], ["M9", 38.587, 151.335], ["M9", 38.587, 157.335], ["M9", 44.731, 145.335],
  ["M9", 44.731, 151.335], ["M9", 44.731, 157.335], ["M9", 38.587, 195.335], ["M9", 38.587, 201.335],
  ["M9", 38.587, 207.335], ["M9", 44.731, 195.335], ["M9", 44.731, 201.335], ["M9", 44.731, 207.335],
  ["M9", 38.587, 245.335], ["M9", 38.587, 251.335], ["M9", 38.587, 257.335], ["M9", 44.731, 245.335],
  ["M9", 44.731, 251.335], ["M9", 44.731, 257.335], ["M9", 87.739, 45.335], ["M9", 87.739, 51.335],
  ["M9", 87.739, 57.335], ["M9", 93.883, 45.335], ["M9", 93.883, 51.335], ["M9", 93.883, 57.335],
  ["M9", 87.739, 95.335], ["M9", 87.739, 101.335], ["M9", 87.739, 107.335], ["M9", 93.883, 95.335],
  ["M9", 93.883, 101.335], ["M9", 93.883, 107.335], ["M9", 87.739, 145.335], ["M9", 87.739, 151.335],
  ["M9", 87.739, 157.335], ["M9", 93.883, 145.335], ["M9", 93.883, 151.335], ["M9", 93.883, 157.335],
  ["M9", 87.739, 195.335], ["M9", 87.739, 201.335], ["M9", 87.739, 207.335], ["M9", 93.883, 195.335],
  ["M9", 93.883, 201.335], ["M9", 93.883, 207.335], ["M9", 87.739, 245.335], ["M9", 87.739, 251.335],
  ["M9", 87.739, 257.335], ["M9", 93.883, 245.335], ["M9", 93.883, 251.335], ["M9", 93.883, 257.335],
  ["M9", 136.891, 45.335], ["M9", 136.891, 51.335], ["M9", 136.891, 57.335], ["M9", 143.035, 45.335],
  ["M9", 143.035, 51.335], ["M9", 143.035, 57.335], ["M9", 136.891, 95.335], ["M9", 136.891, 101.335],
  ["M9", 136.891, 107.335], ["M9", 143.035, 95.335], ["M9", 143.035, 101.335], ["M9", 143.035, 107.335],
  ["M9", 136.891, 145.335], ["M9", 136.891, 151.335], ["M9", 136.891, 157.335], ["M9", 143.035, 145.335],
  ["M9", 143.035, 151.335], ["M9", 143.035, 157.335], ["M9", 136.891, 195.335], ["M9", 136.891, 201.335],
  ["M9", 136.891, 207.335], ["M9", 143.035, 195.335], ["M9", 143.035, 201.335], ["M9", 143.035, 207.335],
  ["M9", 136.891, 245.335], ["M9", 136.891, 251.335], ["M9", 136.891, 257.335], ["M9", 143.035, 245.335],
  ["M9", 143.035, 251.335], ["M9", 143.035, 257.335], ["M9", 186.043, 45.335], ["M9", 186.043, 51.335],
  ["M9", 186.043, 57.335], ["M9", 192.187, 45.335], ["M9", 192.187, 51.335], ["M9", 192.187, 57.335],
  ["M9", 186.043, 95.335], ["M9", 186.043, 101.335], ["M9", 186.043, 107.335], ["M9", 192.187, 95.335],
  ["M9", 192.187, 101.335], ["M9", 192.187, 107.335], ["M9", 186.043, 145.335], ["M9", 186.043, 151.335],
  ["M9", 186.043, 157.335], ["M9", 192.187, 145.335], ["M9", 192.187, 151.335], ["M9", 192.187, 157.335],
  ["M9", 186.043, 195.335], ["M9", 186.043, 201.335], ["M9", 186.043, 207.335], ["M9", 192.187, 195.335],
  ["M9", 192.187, 201.335], ["M9", 192.187, 207.335], ["M9", 186.043, 245.335], ["M9", 186.043, 251.335],
  ["M9", 186.043, 257.335], ["M9", 192.187, 245.335], ["M9", 192.187, 251.335], ["M9", 192.187, 257.335],
  ["M9", 235.195, 45.335], ["M9", 235.195, 51.335], ["M9", 235.195, 57.335], ["M9", 241.339, 45.335],
  ["M9", 241.339, 51.335], ["M9", 241.339, 57.335], ["M9", 247.483, 45.335], ["M9", 247.483, 51.335],
  ["M9", 247.483, 57.335], ["M9", 235.195, 95.335], ["M9", 235.195, 101.335], ["M9", 235.195, 107.335],
  ["M9", 241.339, 95.335], ["M9", 241.339, 101.335], ["M9", 241.339, 107.335], ["M9", 247.483, 95.335],
  ["M9", 247.483, 101.335], ["M9", 247.483, 107.335], ["M9", 235.195, 145.335], ["M9", 235.195, 151.335],
  ["M9", 235.195, 157.335], ["M9", 241.339, 145.335], ["M9", 241.339, 151.335], ["M9", 241.339, 157.335],
  ["M9", 247.483, 145.335], ["M9", 247.483, 151.335], ["M9", 247.483, 157.335], ["M9", 235.195, 195.335],
  ["M9", 235.195, 201.335], ["M9", 235.195, 207.335], ["M9", 241.339, 195.335], ["M9", 241.339, 201.335],
  ["M9", 241.339, 207.335], ["M9", 247.483, 195.335], ["M9", 247.483, 201.335], ["M9", 247.483, 207.335],
  ["M9", 235.195, 245.335], ["M9", 235.195, 251.335], ["M9", 235.195, 257.335], ["M9", 241.339, 245.335],
  ["M9", 241.339, 251.335], ["M9", 241.339, 257.335], ["M9", 247.483, 245.335], ["M9", 247.483, 251.335],
  ["M9", 247.483, 257.335], ["M9", 284.347, 45.335], ["M9", 284.347, 51.335], ["M9", 284.347, 57.335],
  ["M9", 290.491, 45.335], ["M9", 290.491, 51.335], ["M9", 290.491, 57.335], ["M9", 296.635, 45.335],
  ["M9", 296.635, 51.335], ["M9", 296.635, 57.335], ["M9", 284.347, 95.335], ["M9", 284.347, 101.335],
  ["M9", 284.347, 107.335], ["M9", 290.491, 95.335], ["M9", 290.491, 101.335], ["M9", 290.491, 107.335],
  ["M9", 296.635, 95.335], ["M9", 296.635, 101.335], ["M9", 296.635, 107.335], ["M9", 284.347, 145.335],
  ["M9", 284.347, 151.335], ["M9", 284.347, 157.335], ["M9", 290.491, 145.335], ["M9", 290.491, 151.335],
  ["M9", 290.491, 157.335], ["M9", 296.635, 145.335], ["M9", 296.635, 151.335], ["M9", 296.635, 157.335],
  ["M9", 284.347, 195.335], ["M9", 284.347, 201.335], ["M9", 284.347, 207.335], ["M9", 290.491, 195.335],
  ["M9", 290.491, 201.335], ["M9", 290.491, 207.335], ["M9", 296.635, 195.335], ["M9", 296.635, 201.335],
  ["M9", 296.635, 207.335], ["M9", 284.347, 245.335], ["M9", 284.347, 251.335], ["M9", 284.347, 257.335],
  ["M9", 290.491, 245.335], ["M9", 290.491, 251.335], ["M9", 290.491, 257.335], ["M9", 296.635, 245.335],
  ["M9", 296.635, 251.335], ["M9", 296.635, 257.335], ["M9", 339.643, 45.335], ["M9", 339.643, 51.335],
  ["M9", 339.643, 57.335], ["M9", 345.787, 45.335], ["M9", 345.787, 51.335], ["M9", 345.787, 57.335],
  ["M9", 339.643, 95.335], ["M9", 339.643, 101.335], ["M9", 339.643, 107.335], ["M9", 345.787, 95.335],
  ["M9", 345.787, 101.335], ["M9", 345.787, 107.335], ["M9", 339.643, 145.335], ["M9", 339.643, 151.335],
  ["M9", 339.643, 157.335], ["M9", 345.787, 145.335], ["M9", 345.787, 151.335], ["M9", 345.787, 157.335],
  ["M9", 339.643, 195.335], ["M9", 339.643, 201.335], ["M9", 339.643, 207.335], ["M9", 345.787, 195.335],
  ["M9", 345.787, 201.335], ["M9", 345.787, 207.335], ["M9", 339.643, 245.335], ["M9", 339.643, 251.335],
  ["M9", 339.643, 257.335], ["M9", 345.787, 245.335], ["M9", 345.787, 251.335], ["M9", 345.787, 257.335],
  ["M9", 388.795, 45.335], ["M9", 388.795, 51.335], ["M9", 388.795, 57.335], ["M9", 394.939, 45.335],
  ["M9", 394.939, 51.335], ["M9", 394.939, 57.335], ["M9", 388.795, 95.335], ["M9", 388.795, 101.335],
  ["M9", 388.795, 107.335], ["M9", 394.939, 95.335], ["M9", 394.939, 101.335], ["M9", 394.939, 107.335],
  ["M9", 388.795, 145.335], ["M9", 388.795, 151.335], ["M9", 388.795, 157.335], ["M9", 394.939, 145.335],
  ["M9", 394.939, 151.335], ["M9", 394.939, 157.335], ["M9", 388.795, 195.335], ["M9", 388.795, 201.335],
  ["M9", 388.795, 207.335], ["M9", 394.939, 195.335], ["M9", 394.939, 201.335], ["M9", 394.939, 207.335],
  ["M9", 388.795, 245.335], ["M9", 388.795, 251.335], ["M9", 388.795, 257.335], ["M9", 394.939, 245.335],
  ["M9", 394.939, 251.335], ["M9", 394.939, 257.335], ["M9", 437.947, 45.335], ["M9", 437.947, 51.335],
  ["M9", 437.947, 57.335], ["M9", 444.091, 45.335], ["M9", 444.091, 51.335], ["M9", 444.091, 57.335],
  ["M9", 437.947, 95.335], ["M9", 437.947, 101.335], ["M9", 437.947, 107.335], ["M9", 444.091, 95.335],
  ["M9", 444.091, 101.335], ["M9", 444.091, 107.335], ["M9", 437.947, 145.335], ["M9", 437.947, 151.335],
  ["M9", 437.947, 157.335], ["M9", 444.091, 145.335], ["M9", 444.091, 151.335], ["M9", 444.091, 157.335],
  ["M9", 437.947, 195.335], ["M9", 437.947, 201.335], ["M9", 437.947, 207.335], ["M9", 444.091, 195.335],
  ["M9", 444.091, 201.335], ["M9", 444.091, 207.335], ["M9", 437.947, 245.335], ["M9", 437.947, 251.335],
  ["M9", 437.947, 257.335], ["M9", 444.091, 245.335], ["M9", 444.091, 251.335], ["M9", 444.091, 257.335],
  ["M9", 487.099, 45.335], ["M9", 487.099, 51.335], ["M9", 487.099, 57.335], ["M9", 493.243, 45.335],
  ["M9", 493.243, 51.335], ["M9", 493.243, 57.335], ["M9", 487.099, 95.335], ["M9", 487.099, 101.335],
  ["M9", 487.099, 107.335], ["M9", 493.243, 95.335], ["M9", 493.243, 101.335], ["M9", 493.243, 107.335],
  ["M9", 487.099, 145.335], ["M9", 487.099, 151.335], ["M9", 487.099, 157.335], ["M9", 493.243, 145.335],
  ["M9", 493.243, 151.335], ["M9", 493.243, 157.335], ["M9", 487.099, 195.335], ["M9", 487.099, 201.335],
  ["M9", 487.099, 207.335], ["M9", 493.243, 195.335], ["M9", 493.243, 201.335], ["M9", 493.243, 207.335],
  ["M9", 487.099, 245.335], ["M9", 487.099, 251.335], ["M9", 487.099, 257.335], ["M9", 493.243, 245.335],
  ["M9", 493.243, 251.335], ["M9", 493.243, 257.335], ["M9", 536.251, 45.335], ["M9", 536.251, 51.335],
  ["M9", 536.251, 57.335], ["M9", 542.395, 45.335], ["M9", 542.395, 51.335], ["M9", 542.395, 57.335],
  ["M9", 536.251, 95.335], ["M9", 536.251, 101.335], ["M9", 536.251, 107.335], ["M9", 542.395, 95.335],
  ["M9", 542.395, 101.335], ["M9", 542.395, 107.335], ["M9", 536.251, 145.335], ["M9", 536.251, 151.335],
  ["M9", 536.251, 157.335], ["M9", 542.395, 145.335], ["M9", 542.395, 151.335], ["M9", 542.395, 157.335],
  ["M9", 536.251, 195.335], ["M9", 536.251, 201.335], ["M9", 536.251, 207.335], ["M9", 542.395, 195.335],
  ["M9", 542.395, 201.335], ["M9", 542.395, 207.335], ["M9", 536.251, 245.335], ["M9", 536.251, 251.335],
  ["M9", 536.251, 257.335], ["M9", 542.395, 245.335], ["M9", 542.395, 251.335], ["M9", 542.395, 257.335],
  ["M9", 585.403, 45.335], ["M9", 585.403, 51.335], ["M9", 585.403, 57.335], ["M9", 591.547, 45.335],
  ["M9", 591.547, 51.335], ["M9", 591.547, 57.335], ["M9", 597.691, 45.335], ["M9", 597.691, 51.335],
  ["M9", 597.691, 57.335], ["M9", 585.403, 95.335], ["M9", 585.403, 101.335], ["M9", 585.403, 107.335],
  ["M9", 591.547, 95.335], ["M9", 591.547, 101.335], ["M9", 591.547, 107.335], ["M9", 597.691, 95.335],
  ["M9", 597.691, 101.335], ["M9", 597.691, 107.335], ["M9", 585.403, 145.335], ["M9", 585.403, 151.335],
  ["M9", 585.403, 157.335], ["M9", 591.547, 145.335], ["M9", 591.547, 151.335], ["M9", 591.547, 157.335],
  ["M9", 597.691, 145.335], ["M9", 597.691, 151.335], ["M9", 597.691, 157.335], ["M9", 585.403, 195.335],
  ["M9", 585.403, 201.335], ["M9", 585.403, 207.335], ["M9", 591.547, 195.335], ["M9", 591.547, 201.335],
  ["M9", 591.547, 207.335], ["M9", 597.691, 195.335], ["M9", 597.691, 201.335], ["M9", 597.691, 207.335],
  ["M9", 585.403, 245.335], ["M9", 585.403, 251.335], ["M9", 585.403, 257.335], ["M9", 591.547, 245.335],
  ["M9", 591.547, 251.335], ["M9", 591.547, 257.335], ["M9", 597.691, 245.335], ["M9", 597.691, 251.335],
  ["M9", 597.691, 257.335], ["M9", 634.555, 45.335], ["M9", 634.555, 51.335], ["M9", 634.555, 57.335],
  ["M9", 640.699, 45.335], ["M9", 640.699, 51.335], ["M9", 640.699, 57.335], ["M9", 646.843, 45.335],
  ["M9", 646.843, 51.335], ["M9", 646.843, 57.335], ["M9", 634.555, 95.335], ["M9", 634.555, 101.335],
  ["M9", 634.555, 107.335], ["M9", 640.699, 95.335], ["M9", 640.699, 101.335], ["M9", 640.699, 107.335],
  ["M9", 646.843, 95.335], ["M9", 646.843, 101.335], ["M9", 646.843, 107.335], ["M9", 634.555, 145.335],
  ["M9", 634.555, 151.335], ["M9", 634.555, 157.335], ["M9", 640.699, 145.335], ["M9", 640.699, 151.335],
  ["M9", 640.699, 157.335], ["M9", 646.843, 145.335], ["M9", 646.843, 151.335], ["M9", 646.843, 157.335],
  ["M9", 634.555, 195.335], ["M9", 634.555, 201.335], ["M9", 634.555, 207.335], ["M9", 640.699, 195.335],
  ["M9", 640.699, 201.335], ["M9", 640.699, 207.335], ["M9", 646.843, 195.335], ["M9", 646.843, 201.335],
  ["M9", 646.843, 207.335], ["M9", 634.555, 245.335], ["M9", 634.555, 251.335], ["M9", 634.555, 257.335],
  ["M9", 640.699, 245.335], ["M9", 640.699, 251.335], ["M9", 640.699, 257.335], ["M9", 646.843, 245.335],
  ["M9", 646.843, 251.335], ["M9", 646.843, 257.335], ["M9", 689.851, 45.335], ["M9", 689.851, 51.335],
  ["M9", 689.851, 57.335], ["M9", 695.995, 45.335], ["M9", 695.995, 51.335], ["M9", 695.995, 57.335],
  ["M9", 689.851, 95.335], ["M9", 689.851, 101.335], ["M9", 689.851, 107.335], ["M9", 695.995, 95.335],
  ["M9", 695.995, 101.335], ["M9", 695.995, 107.335], ["M9", 689.851, 145.335], ["M9", 689.851, 151.335],
  ["M9", 689.851, 157.335], ["M9", 695.995, 145.335], ["M9", 695.995, 151.335], ["M9", 695.995, 157.335],
  ["M9", 689.851, 195.335], ["M9", 689.851, 201.335], ["M9", 689.851, 207.335], ["M9", 695.995, 195.335],
  ["M9", 695.995, 201.335], ["M9", 695.995, 207.335], ["M9", 689.851, 245.335], ["M9", 689.851, 251.335],
  ["M9", 689.851, 257.335], ["M9", 695.995, 245.335], ["M9", 695.995, 251.335], ["M9", 695.995, 257.335],
]
# end of bump sources
