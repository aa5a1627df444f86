# thermal_ctx, the top with its eight banks, as its layout flow builds it

include = "signoff/thermal_ctx_common.toml"
design = "design.json"

[files]
synth = "build/top/synth/thermal_ctx.v"
def = "build/top/12_final.def"
gds = "build/top/thermal_ctx.gds"
