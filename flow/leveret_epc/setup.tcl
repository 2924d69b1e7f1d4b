# leveret_epc settings by stage
source flow/lib/setup.tcl

set level leveret_epc
set sdc constraints/leveret_epc.func.sdc
set shift_sdc constraints/leveret_epc.shift.sdc

# Macro views. TILE_VIEWS may point at another abstract of the tile.
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/epc_tile/views"}]
set sram_lef $::kit_dir/lef/fakeram_256x64.lef
set sram_lib $::kit_dir/lib/NLDM/fakeram_256x64.lib

# Scan: chains 0 to 11 run through their tile's chains, chain 12 holds the ring_clk flops.
# The synchronizers stay off the chains.
set scan_chains 13
set nonscan_flops {u_reset_sync.* u_ring_reset_sync.* *_sync.u_stage*}

# Routing
set min_layer M2
set top_layer M7
set clock_min_layer M4

# Placement. The top's own cells fill 11% of the core, but at a target density of 0.6 the
# network core packed into about 120 by 100 um between the inner SRAM pairs. On the second
# top build its global route used 87% of M2, 74% of M4 and 73% of M6 there, needed 61 extra
# rip-up rounds (55 minutes) and detoured write-back nets by up to 800 um, down the channels
# between the south tiles (runs/second_pass.rst). A lower target and routability-driven
# spreading give the core more room.
set place_density 0.45

# Timing repair, margins in ps. Global route repairs with a wider setup margin: in the first
# routed top, its repair reached -2.0 ps on its own estimate, legalization and the incremental
# route left -40.4 ps, and routing -53.6 ps at sign-off (runs/top_route.rst). The ECO repairs
# on the extracted parasitics with route_setup_margin.
set setup_margin 10
set groute_setup_margin 50
set route_setup_margin 20
set hold_margin 10
set max_utilization 70

# Tile and SRAM timing at each corner the flow reads. The SRAM has its typical view only.
proc top_read_macro_liberty {} {
  foreach role $::flow_roles {
    read_liberty -corner $role $::sram_lib
    read_liberty -corner $role $::tile_views/epc_tile_$role.lib
  }
}

# Open a stage's database with kit and macro timing, constraints and wire RC
proc top_open {stage} {
  read_db build/$::level/$stage.odb
  flow_read_liberty
  top_read_macro_liberty
  set_dont_use $::kit_dont_use
  flow_read_sdc $::sdc
  flow_set_rc
  set_routing_layers -signal $::min_layer-$::top_layer -clock $::clock_min_layer-$::top_layer
}
