# epc_tile clock tree and timing repair
source flow/lib/setup.tcl
source flow/lib/clock_gates.tcl
source flow/epc_tile/setup.tcl

flow_open $level 2_place $sdc
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Tree cells. SLVT buffers and gates took about 30 ps off the insertion for a few hundred
# cells of the SLVT share.
set gate_fanout 16
set gate_master ICGx5_ASAP7_75t_SL
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Clock gates drive their registers directly. The builder would hang a tree of its own under
# each gate (three levels under the 998-register window swap gate) and then pad every other
# branch to match, which gave about 300 ps of insertion. Gates are cloned instead until each
# drives at most gate_fanout nearby registers, and only the clk net gets a tree.
gates_clone $gate_fanout $gate_master
global_connect

# Tree on M5 wire RC (flow_set_rc). Dummy loads are left out because the builder picks
# CKINVDCx6p67 for them and then finds no master for it (CTS-0118).
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -clk_nets [$clock_net getName] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 12 -macro_clustering_max_diameter 30 -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_clock_report $level 3_cts

# The clones share their gate's enable and test enable nets, which now reach further
flow_repair_design

# Timing repair at both corners and in both modes
flow_repair_timing $sdc $shift_sdc $setup_margin $hold_margin $port_hold_margin $max_utilization
detailed_placement
global_connect
estimate_parasitics -placement

flow_report $level 3_cts
report_checks -path_delay max -group_path_count 10 -format end > build/$level/reports/3_cts.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> build/$level/reports/3_cts.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/$level/reports/3_cts.paths.rpt
flow_check_placement
flow_save $level 3_cts
