# thermal_ctx, the top with its eight banks, as its layout flow builds it

include = "signoff/thermal_ctx.limits.toml"
design = "design.json"

# The bank's views come from its own flow, under build/bank/views.
[vars]
bank_views = "build/bank/views"

[files]
synth = "build/top/synth/thermal_ctx.v"
def = "build/top/7_repair_timing.def"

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
