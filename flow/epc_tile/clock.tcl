# epc_tile clock tree and timing repair
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

flow_open $level 2_place $sdc
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Tree on M5 wire RC (flow_set_rc), through the clock gates. Dummy loads are left out because
# the builder picks CKINVDCx6p67 for them and then finds no master for it (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}$clock_tree_args -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc $sdc
estimate_parasitics -placement

# Timing repair: setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_connect
estimate_parasitics -placement

flow_report $level 3_cts
report_clock_latency -include_internal_latency > build/$level/reports/3_cts.clock.rpt
report_checks -path_delay max -group_path_count 10 -format end > build/$level/reports/3_cts.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> build/$level/reports/3_cts.paths.rpt
flow_check_placement
flow_save $level 3_cts
