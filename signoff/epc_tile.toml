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
