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

# Clock-domain crossings between clk and ring_clk and the asynchronous resets, as the
# specification's configuration ring and reset sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_config.hold_ack*", "u_config.hold_fetch*", "u_ring.hold_request*"]
reason = "four-phase handshake of a configuration update: the ring's request into clk, the acknowledge and the fetch request back into ring_clk, each through an epc_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage0", "u_ring_reset_sync.u_stage1"]
reason = "ring_clk domain reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage0", "u_reset_sync.u_stage1"]
reason = "clk domain reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.u_stage1", "u_ring_reset_clk_sync.u_stage1"]
reason = "the synchronized ring reset, which the clk side takes as data through u_ring_reset_clk_sync and decides its copies on, and that view echoed back into ring_clk through u_ring.u_live_sync, which the ring waits for before it clears its hold register"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_cfg*", "u_ring.hold_loaded*"]
to = ["u_config.pend_cfg*"]
reason = "held configuration words. The ring changes them only while it is not busy, which covers every edge on which u_config can copy them, and its reset clears them only once the echo shows that the clk side has seen that reset. Every ring flop takes the ring reset through one register (u_ring.reset_q), so all of them load or clear on the same decision. u_config copies them on the synchronized request and the synchronized ring reset alone."
