# epc_tile routing with repair at global route
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

set ::clock_tree_built 1
flow_open $level 3_cts $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Layer adjustments by layer. M2 carries the followpin rails and every pin escape, so the global
# router is kept off it and off M3 and sends long wires up to M4 to M6, which had room to spare.
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route and repair on its parasitics
pin_access
global_route -congestion_report_file build/$level/reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
flow_repair_design
flow_repair_timing $sdc $shift_sdc $setup_margin $hold_margin $port_hold_margin $max_utilization
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
flow_report $level 4_groute

# Detailed route, with a marker report every few iterations
detailed_route -output_drc build/$level/reports/4_route_drc.rpt -drc_report_iter_step 5 \
  -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"
if {$markers > 0} {
  flow_save $level 4_route.failed
  error "detailed route left $markers markers"
}
flow_save $level 4_route
