include = "signoff/amo_bank.limits.toml"
design = "designs/amo_bank.json"

[files]
synth = "build/amo_bank/synth.v"
def = "build/amo_bank/final.def"
gds = "build/amo_bank/final.gds"

# Port budgets, as constraints/partition_budgets.sdc sets them
[[timing.port]]
name = "issue_*"
input_ns = [0.0, 0.95]

[[timing.port]]
name = "rec_*"
output_ns = [0.0, 0.91]

[[timing.port]]
name = "sweep_busy"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/amo_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"
