# ctx_bank, the hardened bank, as its layout flow builds it

include = "signoff/ctx_bank.limits.toml"
design = "designs/ctx_bank.json"

[files]
synth = "build/bank/synth/ctx_bank.v"
def = "build/bank/12_final.def"
gds = "build/bank/ctx_bank.gds"

# Port budget version 2 (constraints/ctx_bank/budget_2.tcl), revised once from
# the flat slack at every port of the eight banks against version 1
# (runs/flat_port_slack_1.csv). Each entry holds the SDC's -min at or below its
# first figure and its -max at or above its second. Shift mode adds the top's
# 2 ns to every -max.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.48]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 2.48]
output_ns = [0.0, 2.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.01, 0.63]
output_ns = [-0.02, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.02, 0.61]
output_ns = [-0.03, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ar_*"
modes = ["func"]
input_ns = [0.02, 0.57]
output_ns = [-0.03, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.01, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.04, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_id*"
modes = ["func"]
input_ns = [0.04, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.01, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.01, 0.69]
output_ns = [-0.01, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.01, 2.63]
output_ns = [-0.02, 2.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.02, 2.61]
output_ns = [-0.03, 2.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ar_*"
modes = ["shift"]
input_ns = [0.02, 2.57]
output_ns = [-0.03, 2.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.01, 2.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.04, 2.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_id*"
modes = ["shift"]
input_ns = [0.04, 2.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.01, 2.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.01, 2.69]
output_ns = [-0.01, 2.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/ctx_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The layout flow swaps every flop for its scan twin and stitches the chains,
# so scan_en is held low for the comparison and the chain pins are rewired.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement"
