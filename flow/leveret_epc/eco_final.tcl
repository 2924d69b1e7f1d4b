# leveret_epc second ECO: slew, capacitance and timing repaired on the parasitics of the first
# ECO's route, which its own second repair could only estimate
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl

set ::clock_tree_built 1
top_open 5_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set reports build/$level/reports

eco_read_spef build/$level/6_eco.before.spef
set before [eco_masters]
set connections [eco_snapshot]

# Slew and capacitance margins are wider than the first ECO's, for the new nets, which are
# timed on estimates until their route
global_route -start_incremental
eco_repair_design 25 15
flow_repair_timing $sdc $shift_sdc $route_setup_margin $hold_margin 0 $max_utilization

# Scan inputs whose hold rests on a clock skew of 40 ps or more (at FF, with uncertainty) and
# reads under 25 ps get one BUFx2 ahead of them (about 19 ps at FF on a tile trial), at most
# 150, since a new route has moved such a path by 25 ps. Their setup is checked in the
# functional mode at 889 ps, where a scan input has hundreds of ps to spare.
puts "eco final: [eco_skewed_scan_hold 25 40 100 BUFx2_ASAP7_75t_R 150] scan hold buffers"
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion
flow_report $level 6_eco.repaired
puts "eco final: [llength [eco_changed $before]] new or resized cells"

set nets [eco_changed_nets $connections]
if {[llength $nets]} {
  puts "eco final route: [eco_route_nets $nets $reports/6_eco_drc.rpt 6_eco] markers"
}
flow_save $level 6_eco
