# leveret_epc sign-off configuration
include = "signoff/leveret_epc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/leveret_epc/synth.v"
odb = "build/leveret_epc/final.odb"
gds = "build/leveret_epc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leveret_epc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leveret_epc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "epc_tile"
lef = "build/epc_tile/views/epc_tile.lef"
gds = "build/epc_tile/final.gds"
lib = { slow = "build/epc_tile/views/epc_tile_slow.lib", typical = "build/epc_tile/views/epc_tile_typical.lib", fast = "build/epc_tile/views/epc_tile_fast.lib" }
# The tile's own whole run, written by make tile-signoff
report = "build/epc_tile/signoff/report.json"

# Scan is stitched on the placed database, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops before placement and stitches the chains after global placement"
