# epc_tile routing with repair at global route
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

set ::clock_tree_built 1
flow_open $level 3_cts $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer $layer_adjustment

# Global route and repair on its parasitics
global_route -congestion_report_file build/$level/reports/4_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
flow_report $level 4_groute

# Detailed route
detailed_route -output_drc build/$level/reports/4_route_drc.rpt -verbose 0
flow_save $level 4_route
