# thermal_ctx, the top with its eight banks, as its layout flow builds it

include = "signoff/thermal_ctx.limits.toml"
design = "design.json"

# The layout takes its own copies of the bank's views, which follow those that
# the bank's flow writes.
[vars]
bank_views = "build/top/bank"

[files]
synth = "build/top/synth/thermal_ctx.v"
def = "build/top/12_final.def"
gds = "build/top/thermal_ctx.gds"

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

# Power comes in at modelled bumps on M9, never over all the straps. Each rail
# has a bump every 50 um in both directions, VDD from (10.978, 26.3) and VSS
# from (29.728, 51.3), each centred on an M9 strap of its own net. A bump is
# taken as a 16 um pad, which covers one strap of its net (the straps of a net
# are 12.5 um apart), so it feeds that strap at three points 6 um apart. A
# single point would overstate the drop right beside each bump.
#
# The pitch is set for the top's share of the drop, 2.0% of 0.63 V (12.6 mV).
# The die draws an estimated 0.35 W (140 mW of SRAMs and about 200 mW of
# cells), or 1.6 W/mm2 over 0.22 mm2, so a 50 um pitch gives 90 VDD bumps of
# about 6 mA each. The drop analysis of the routed top confirms the pitch.
[power]
# Each bank draws what its own sign-off run measured on the workload, since
# its Liberty view carries no power.
macro_mw.ctx_bank = 35.52
sources.VDD = [
  ["M9", 10.978, 20.3], ["M9", 10.978, 26.3], ["M9", 10.978, 32.3],
  ["M9", 60.978, 20.3], ["M9", 60.978, 26.3], ["M9", 60.978, 32.3],
  ["M9", 110.978, 20.3], ["M9", 110.978, 26.3], ["M9", 110.978, 32.3],
  ["M9", 160.978, 20.3], ["M9", 160.978, 26.3], ["M9", 160.978, 32.3],
  ["M9", 210.978, 20.3], ["M9", 210.978, 26.3], ["M9", 210.978, 32.3],
  ["M9", 260.978, 20.3], ["M9", 260.978, 26.3], ["M9", 260.978, 32.3],
  ["M9", 310.978, 20.3], ["M9", 310.978, 26.3], ["M9", 310.978, 32.3],
  ["M9", 360.978, 20.3], ["M9", 360.978, 26.3], ["M9", 360.978, 32.3],
  ["M9", 410.978, 20.3], ["M9", 410.978, 26.3], ["M9", 410.978, 32.3],
  ["M9", 460.978, 20.3], ["M9", 460.978, 26.3], ["M9", 460.978, 32.3],
  ["M9", 510.978, 20.3], ["M9", 510.978, 26.3], ["M9", 510.978, 32.3],
  ["M9", 560.978, 20.3], ["M9", 560.978, 26.3], ["M9", 560.978, 32.3],
  ["M9", 610.978, 20.3], ["M9", 610.978, 26.3], ["M9", 610.978, 32.3],
  ["M9", 660.978, 20.3], ["M9", 660.978, 26.3], ["M9", 660.978, 32.3],
  ["M9", 710.978, 20.3], ["M9", 710.978, 26.3], ["M9", 710.978, 32.3],
  ["M9", 10.978, 70.3], ["M9", 10.978, 76.3], ["M9", 10.978, 82.3],
  ["M9", 60.978, 70.3], ["M9", 60.978, 76.3], ["M9", 60.978, 82.3],
  ["M9", 110.978, 70.3], ["M9", 110.978, 76.3], ["M9", 110.978, 82.3],
  ["M9", 160.978, 70.3], ["M9", 160.978, 76.3], ["M9", 160.978, 82.3],
  ["M9", 210.978, 70.3], ["M9", 210.978, 76.3], ["M9", 210.978, 82.3],
  ["M9", 260.978, 70.3], ["M9", 260.978, 76.3], ["M9", 260.978, 82.3],
  ["M9", 310.978, 70.3], ["M9", 310.978, 76.3], ["M9", 310.978, 82.3],
  ["M9", 360.978, 70.3], ["M9", 360.978, 76.3], ["M9", 360.978, 82.3],
  ["M9", 410.978, 70.3], ["M9", 410.978, 76.3], ["M9", 410.978, 82.3],
  ["M9", 460.978, 70.3], ["M9", 460.978, 76.3], ["M9", 460.978, 82.3],
  ["M9", 510.978, 70.3], ["M9", 510.978, 76.3], ["M9", 510.978, 82.3],
  ["M9", 560.978, 70.3], ["M9", 560.978, 76.3], ["M9", 560.978, 82.3],
  ["M9", 610.978, 70.3], ["M9", 610.978, 76.3], ["M9", 610.978, 82.3],
  ["M9", 660.978, 70.3], ["M9", 660.978, 76.3], ["M9", 660.978, 82.3],
  ["M9", 710.978, 70.3], ["M9", 710.978, 76.3], ["M9", 710.978, 82.3],
  ["M9", 10.978, 120.3], ["M9", 10.978, 126.3], ["M9", 10.978, 132.3],
  ["M9", 60.978, 120.3], ["M9", 60.978, 126.3], ["M9", 60.978, 132.3],
  ["M9", 110.978, 120.3], ["M9", 110.978, 126.3], ["M9", 110.978, 132.3],
  ["M9", 160.978, 120.3], ["M9", 160.978, 126.3], ["M9", 160.978, 132.3],
  ["M9", 210.978, 120.3], ["M9", 210.978, 126.3], ["M9", 210.978, 132.3],
  ["M9", 260.978, 120.3], ["M9", 260.978, 126.3], ["M9", 260.978, 132.3],
  ["M9", 310.978, 120.3], ["M9", 310.978, 126.3], ["M9", 310.978, 132.3],
  ["M9", 360.978, 120.3], ["M9", 360.978, 126.3], ["M9", 360.978, 132.3],
  ["M9", 410.978, 120.3], ["M9", 410.978, 126.3], ["M9", 410.978, 132.3],
  ["M9", 460.978, 120.3], ["M9", 460.978, 126.3], ["M9", 460.978, 132.3],
  ["M9", 510.978, 120.3], ["M9", 510.978, 126.3], ["M9", 510.978, 132.3],
  ["M9", 560.978, 120.3], ["M9", 560.978, 126.3], ["M9", 560.978, 132.3],
  ["M9", 610.978, 120.3], ["M9", 610.978, 126.3], ["M9", 610.978, 132.3],
  ["M9", 660.978, 120.3], ["M9", 660.978, 126.3], ["M9", 660.978, 132.3],
  ["M9", 710.978, 120.3], ["M9", 710.978, 126.3], ["M9", 710.978, 132.3],
  ["M9", 10.978, 170.3], ["M9", 10.978, 176.3], ["M9", 10.978, 182.3],
  ["M9", 60.978, 170.3], ["M9", 60.978, 176.3], ["M9", 60.978, 182.3],
  ["M9", 110.978, 170.3], ["M9", 110.978, 176.3], ["M9", 110.978, 182.3],
  ["M9", 160.978, 170.3], ["M9", 160.978, 176.3], ["M9", 160.978, 182.3],
  ["M9", 210.978, 170.3], ["M9", 210.978, 176.3], ["M9", 210.978, 182.3],
  ["M9", 260.978, 170.3], ["M9", 260.978, 176.3], ["M9", 260.978, 182.3],
  ["M9", 310.978, 170.3], ["M9", 310.978, 176.3], ["M9", 310.978, 182.3],
  ["M9", 360.978, 170.3], ["M9", 360.978, 176.3], ["M9", 360.978, 182.3],
  ["M9", 410.978, 170.3], ["M9", 410.978, 176.3], ["M9", 410.978, 182.3],
  ["M9", 460.978, 170.3], ["M9", 460.978, 176.3], ["M9", 460.978, 182.3],
  ["M9", 510.978, 170.3], ["M9", 510.978, 176.3], ["M9", 510.978, 182.3],
  ["M9", 560.978, 170.3], ["M9", 560.978, 176.3], ["M9", 560.978, 182.3],
  ["M9", 610.978, 170.3], ["M9", 610.978, 176.3], ["M9", 610.978, 182.3],
  ["M9", 660.978, 170.3], ["M9", 660.978, 176.3], ["M9", 660.978, 182.3],
  ["M9", 710.978, 170.3], ["M9", 710.978, 176.3], ["M9", 710.978, 182.3],
  ["M9", 10.978, 220.3], ["M9", 10.978, 226.3], ["M9", 10.978, 232.3],
  ["M9", 60.978, 220.3], ["M9", 60.978, 226.3], ["M9", 60.978, 232.3],
  ["M9", 110.978, 220.3], ["M9", 110.978, 226.3], ["M9", 110.978, 232.3],
  ["M9", 160.978, 220.3], ["M9", 160.978, 226.3], ["M9", 160.978, 232.3],
  ["M9", 210.978, 220.3], ["M9", 210.978, 226.3], ["M9", 210.978, 232.3],
  ["M9", 260.978, 220.3], ["M9", 260.978, 226.3], ["M9", 260.978, 232.3],
  ["M9", 310.978, 220.3], ["M9", 310.978, 226.3], ["M9", 310.978, 232.3],
  ["M9", 360.978, 220.3], ["M9", 360.978, 226.3], ["M9", 360.978, 232.3],
  ["M9", 410.978, 220.3], ["M9", 410.978, 226.3], ["M9", 410.978, 232.3],
  ["M9", 460.978, 220.3], ["M9", 460.978, 226.3], ["M9", 460.978, 232.3],
  ["M9", 510.978, 220.3], ["M9", 510.978, 226.3], ["M9", 510.978, 232.3],
  ["M9", 560.978, 220.3], ["M9", 560.978, 226.3], ["M9", 560.978, 232.3],
  ["M9", 610.978, 220.3], ["M9", 610.978, 226.3], ["M9", 610.978, 232.3],
  ["M9", 660.978, 220.3], ["M9", 660.978, 226.3], ["M9", 660.978, 232.3],
  ["M9", 710.978, 220.3], ["M9", 710.978, 226.3], ["M9", 710.978, 232.3],
  ["M9", 10.978, 270.3], ["M9", 10.978, 276.3], ["M9", 10.978, 282.3],
  ["M9", 60.978, 270.3], ["M9", 60.978, 276.3], ["M9", 60.978, 282.3],
  ["M9", 110.978, 270.3], ["M9", 110.978, 276.3], ["M9", 110.978, 282.3],
  ["M9", 160.978, 270.3], ["M9", 160.978, 276.3], ["M9", 160.978, 282.3],
  ["M9", 210.978, 270.3], ["M9", 210.978, 276.3], ["M9", 210.978, 282.3],
  ["M9", 260.978, 270.3], ["M9", 260.978, 276.3], ["M9", 260.978, 282.3],
  ["M9", 310.978, 270.3], ["M9", 310.978, 276.3], ["M9", 310.978, 282.3],
  ["M9", 360.978, 270.3], ["M9", 360.978, 276.3], ["M9", 360.978, 282.3],
  ["M9", 410.978, 270.3], ["M9", 410.978, 276.3], ["M9", 410.978, 282.3],
  ["M9", 460.978, 270.3], ["M9", 460.978, 276.3], ["M9", 460.978, 282.3],
  ["M9", 510.978, 270.3], ["M9", 510.978, 276.3], ["M9", 510.978, 282.3],
  ["M9", 560.978, 270.3], ["M9", 560.978, 276.3], ["M9", 560.978, 282.3],
  ["M9", 610.978, 270.3], ["M9", 610.978, 276.3], ["M9", 610.978, 282.3],
  ["M9", 660.978, 270.3], ["M9", 660.978, 276.3], ["M9", 660.978, 282.3],
  ["M9", 710.978, 270.3], ["M9", 710.978, 276.3], ["M9", 710.978, 282.3]
]
sources.VSS = [
  ["M9", 29.728, 45.3], ["M9", 29.728, 51.3], ["M9", 29.728, 57.3],
  ["M9", 79.728, 45.3], ["M9", 79.728, 51.3], ["M9", 79.728, 57.3],
  ["M9", 129.728, 45.3], ["M9", 129.728, 51.3], ["M9", 129.728, 57.3],
  ["M9", 179.728, 45.3], ["M9", 179.728, 51.3], ["M9", 179.728, 57.3],
  ["M9", 229.728, 45.3], ["M9", 229.728, 51.3], ["M9", 229.728, 57.3],
  ["M9", 279.728, 45.3], ["M9", 279.728, 51.3], ["M9", 279.728, 57.3],
  ["M9", 329.728, 45.3], ["M9", 329.728, 51.3], ["M9", 329.728, 57.3],
  ["M9", 379.728, 45.3], ["M9", 379.728, 51.3], ["M9", 379.728, 57.3],
  ["M9", 429.728, 45.3], ["M9", 429.728, 51.3], ["M9", 429.728, 57.3],
  ["M9", 479.728, 45.3], ["M9", 479.728, 51.3], ["M9", 479.728, 57.3],
  ["M9", 529.728, 45.3], ["M9", 529.728, 51.3], ["M9", 529.728, 57.3],
  ["M9", 579.728, 45.3], ["M9", 579.728, 51.3], ["M9", 579.728, 57.3],
  ["M9", 629.728, 45.3], ["M9", 629.728, 51.3], ["M9", 629.728, 57.3],
  ["M9", 679.728, 45.3], ["M9", 679.728, 51.3], ["M9", 679.728, 57.3],
  ["M9", 29.728, 95.3], ["M9", 29.728, 101.3], ["M9", 29.728, 107.3],
  ["M9", 79.728, 95.3], ["M9", 79.728, 101.3], ["M9", 79.728, 107.3],
  ["M9", 129.728, 95.3], ["M9", 129.728, 101.3], ["M9", 129.728, 107.3],
  ["M9", 179.728, 95.3], ["M9", 179.728, 101.3], ["M9", 179.728, 107.3],
  ["M9", 229.728, 95.3], ["M9", 229.728, 101.3], ["M9", 229.728, 107.3],
  ["M9", 279.728, 95.3], ["M9", 279.728, 101.3], ["M9", 279.728, 107.3],
  ["M9", 329.728, 95.3], ["M9", 329.728, 101.3], ["M9", 329.728, 107.3],
  ["M9", 379.728, 95.3], ["M9", 379.728, 101.3], ["M9", 379.728, 107.3],
  ["M9", 429.728, 95.3], ["M9", 429.728, 101.3], ["M9", 429.728, 107.3],
  ["M9", 479.728, 95.3], ["M9", 479.728, 101.3], ["M9", 479.728, 107.3],
  ["M9", 529.728, 95.3], ["M9", 529.728, 101.3], ["M9", 529.728, 107.3],
  ["M9", 579.728, 95.3], ["M9", 579.728, 101.3], ["M9", 579.728, 107.3],
  ["M9", 629.728, 95.3], ["M9", 629.728, 101.3], ["M9", 629.728, 107.3],
  ["M9", 679.728, 95.3], ["M9", 679.728, 101.3], ["M9", 679.728, 107.3],
  ["M9", 29.728, 145.3], ["M9", 29.728, 151.3], ["M9", 29.728, 157.3],
  ["M9", 79.728, 145.3], ["M9", 79.728, 151.3], ["M9", 79.728, 157.3],
  ["M9", 129.728, 145.3], ["M9", 129.728, 151.3], ["M9", 129.728, 157.3],
  ["M9", 179.728, 145.3], ["M9", 179.728, 151.3], ["M9", 179.728, 157.3],
  ["M9", 229.728, 145.3], ["M9", 229.728, 151.3], ["M9", 229.728, 157.3],
  ["M9", 279.728, 145.3], ["M9", 279.728, 151.3], ["M9", 279.728, 157.3],
  ["M9", 329.728, 145.3], ["M9", 329.728, 151.3], ["M9", 329.728, 157.3],
  ["M9", 379.728, 145.3], ["M9", 379.728, 151.3], ["M9", 379.728, 157.3],
  ["M9", 429.728, 145.3], ["M9", 429.728, 151.3], ["M9", 429.728, 157.3],
  ["M9", 479.728, 145.3], ["M9", 479.728, 151.3], ["M9", 479.728, 157.3],
  ["M9", 529.728, 145.3], ["M9", 529.728, 151.3], ["M9", 529.728, 157.3],
  ["M9", 579.728, 145.3], ["M9", 579.728, 151.3], ["M9", 579.728, 157.3],
  ["M9", 629.728, 145.3], ["M9", 629.728, 151.3], ["M9", 629.728, 157.3],
  ["M9", 679.728, 145.3], ["M9", 679.728, 151.3], ["M9", 679.728, 157.3],
  ["M9", 29.728, 195.3], ["M9", 29.728, 201.3], ["M9", 29.728, 207.3],
  ["M9", 79.728, 195.3], ["M9", 79.728, 201.3], ["M9", 79.728, 207.3],
  ["M9", 129.728, 195.3], ["M9", 129.728, 201.3], ["M9", 129.728, 207.3],
  ["M9", 179.728, 195.3], ["M9", 179.728, 201.3], ["M9", 179.728, 207.3],
  ["M9", 229.728, 195.3], ["M9", 229.728, 201.3], ["M9", 229.728, 207.3],
  ["M9", 279.728, 195.3], ["M9", 279.728, 201.3], ["M9", 279.728, 207.3],
  ["M9", 329.728, 195.3], ["M9", 329.728, 201.3], ["M9", 329.728, 207.3],
  ["M9", 379.728, 195.3], ["M9", 379.728, 201.3], ["M9", 379.728, 207.3],
  ["M9", 429.728, 195.3], ["M9", 429.728, 201.3], ["M9", 429.728, 207.3],
  ["M9", 479.728, 195.3], ["M9", 479.728, 201.3], ["M9", 479.728, 207.3],
  ["M9", 529.728, 195.3], ["M9", 529.728, 201.3], ["M9", 529.728, 207.3],
  ["M9", 579.728, 195.3], ["M9", 579.728, 201.3], ["M9", 579.728, 207.3],
  ["M9", 629.728, 195.3], ["M9", 629.728, 201.3], ["M9", 629.728, 207.3],
  ["M9", 679.728, 195.3], ["M9", 679.728, 201.3], ["M9", 679.728, 207.3],
  ["M9", 29.728, 245.3], ["M9", 29.728, 251.3], ["M9", 29.728, 257.3],
  ["M9", 79.728, 245.3], ["M9", 79.728, 251.3], ["M9", 79.728, 257.3],
  ["M9", 129.728, 245.3], ["M9", 129.728, 251.3], ["M9", 129.728, 257.3],
  ["M9", 179.728, 245.3], ["M9", 179.728, 251.3], ["M9", 179.728, 257.3],
  ["M9", 229.728, 245.3], ["M9", 229.728, 251.3], ["M9", 229.728, 257.3],
  ["M9", 279.728, 245.3], ["M9", 279.728, 251.3], ["M9", 279.728, 257.3],
  ["M9", 329.728, 245.3], ["M9", 329.728, 251.3], ["M9", 329.728, 257.3],
  ["M9", 379.728, 245.3], ["M9", 379.728, 251.3], ["M9", 379.728, 257.3],
  ["M9", 429.728, 245.3], ["M9", 429.728, 251.3], ["M9", 429.728, 257.3],
  ["M9", 479.728, 245.3], ["M9", 479.728, 251.3], ["M9", 479.728, 257.3],
  ["M9", 529.728, 245.3], ["M9", 529.728, 251.3], ["M9", 529.728, 257.3],
  ["M9", 579.728, 245.3], ["M9", 579.728, 251.3], ["M9", 579.728, 257.3],
  ["M9", 629.728, 245.3], ["M9", 629.728, 251.3], ["M9", 629.728, 257.3],
  ["M9", 679.728, 245.3], ["M9", 679.728, 251.3], ["M9", 679.728, 257.3]
]
