# ctx_bank, the hardened bank, as its layout flow builds it

include = "signoff/ctx_bank.limits.toml"
design = "designs/ctx_bank.json"

[files]
synth = "build/bank/synth/ctx_bank.v"
def = "build/bank/12_final.def"
gds = "build/bank/ctx_bank.gds"

# The bank's first port budget: 600 ps outside the bank for the top's
# register and the spine, to be revised once from flat slack. The flat slack
# at every port of the eight banks against this budget is kept in
# runs/flat_port_slack_1.csv.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# during shift, the top's 2 ns pin budget on top of the same 600 ps
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/ctx_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_bank/shift.sdc"]

# RRESP's low bit only tells OKAY from EXOKAY, both of which are a success,
# so the bank keeps bit 1 alone as its error bit.
[[allow]]
what = "unread_input"
names = ["fill_resp[0]"]
reason = "a read is in error exactly when RRESP bit 1 is set (SLVERR, DECERR)"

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
