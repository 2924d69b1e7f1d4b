# epc_tile sign-off configuration
include = "signoff/epc_tile.limits.toml"
design = "designs/epc_tile.json"
patience = 2

[files]
synth = "build/epc_tile/synth.v"
odb = "build/epc_tile/final.odb"
gds = "build/epc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_tile.shift.sdc"]

# Port budgets, derived from the top's one-cycle bank-to-tile crossing. Window data keeps a
# 50 ps minimum in both modes, from its select and spine wire at FF (the specification's Port budgets).
[[timing.port]]
name = "win_data*"
modes = ["func"]
input_ns = [0.05, 0.6]

[[timing.port]]
name = "win_data*"
modes = ["shift"]
input_ns = [0.05, 2.5]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan is stitched on the placed database, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops before placement and stitches the chains after global placement"
