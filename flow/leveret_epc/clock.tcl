# leveret_epc clock tree and timing repair
source flow/leveret_epc/setup.tcl
source flow/lib/top_clock.tcl

read_db build/$level/2_place.odb
flow_read_liberty

# Tile latency, and views for the tree builder when the tile's own tree is not in them yet.
# The tile's tree starts from a BUFx16f root buffer.
set insertion_cap 595
set tile_clock_root BUFx16f_ASAP7_75t_L
lassign [top_tile_latency $tile_views $insertion_cap] tile_latency latency_source
puts "clock: tile latency $tile_latency ps ($latency_source)"
if {$latency_source eq "given"} {
  set root_pin [lindex [get_lib_pins */$tile_clock_root/A] 0]
  set tile_views [top_tile_timing_views $tile_views $tile_latency \
    [format %.4f [get_property $root_pin capacitance]] build/$level/views]
}
top_read_macro_liberty
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
flow_set_rc
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Tree
# The SRAM clock pins stay off it and join the register tree afterwards. The tiles form the
# macro tree, which the builder balances against the registers with the tile latency.
set srams [top_detach_sram_clocks]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
# Each buffer ahead of an SRAM's registers adds about 13 ps of hold at FF and 20 ps of insertion
# at SS to those registers, so one is placed and hold repair adds delay on the inputs for the rest.
top_attach_sram_clocks $srams 10 1 BUFx2_ASAP7_75t_R
global_connect
detailed_placement -max_displacement {70 70}

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc $sdc
estimate_parasitics -placement

# The tree as built, before repair
set reports build/$level/reports
flow_report $level 3_cts.tree
top_clock_report $reports/3_cts.tree.insertion.rpt $srams $tile_latency
flow_save $level 3_cts.tree

# Timing repair: setup on the worst paths, then hold at both corners
repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 0
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement -max_displacement {70 70}
global_connect
estimate_parasitics -placement

# Reports
flow_report $level 3_cts
top_clock_report $reports/3_cts.insertion.rpt $srams $tile_latency
foreach corner $::flow_roles {
  report_clock_latency -clocks clk -scenes $corner -include_internal_latency >> $reports/3_cts.insertion.rpt
}
report_clock_skew -include_internal_latency >> $reports/3_cts.insertion.rpt
set paths $reports/3_cts.paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -to [get_pins {u_bank*/addr_in* u_bank*/wd_in* u_bank*/we_in u_bank*/ce_in}] \
  -group_path_count 3 -digits 1 >> $paths

if {[catch flow_check_placement message]} {
  flow_save $level 3_cts.failed
  error $message
}
flow_save $level 3_cts
