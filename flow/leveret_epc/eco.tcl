# leveret_epc first ECO: timing repair on the route's extracted parasitics, and a route of the
# changed nets alone
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl

set ::clock_tree_built 1
top_open 4_route
set_propagated_clock [all_clocks]

# Clock nets are routed on M6 and M7, as at global route (flow/leveret_epc/groute.tcl)
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set reports build/$level/reports

eco_read_spef build/$level/5_eco.before.spef
set before [eco_masters]
set connections [eco_snapshot]

# Repair in both modes: slew and capacitance first (the first routed top left 184 pins over
# the 0.32 ns slew limit at SS), with a margin, then timing. On the routed database an
# incremental global route ends with congestion, which stops the run (GRT-0116) unless
# allowed. It is allowed: the markers that the route leaves go to sign-off's routing check.
global_route -start_incremental
eco_repair_design 15 10
flow_repair_timing $sdc $shift_sdc $route_setup_margin $hold_margin 0 $max_utilization
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion

# The nets that the repair added have no extracted parasitics: a trial on the first routed top
# left 30 pins over the slew limit, up to 0.372 ns. Every net is estimated again, from
# placement, since an estimate from the incremental global route stopped on a net that it had
# left unfinished (RSZ-0074), and slew and capacitance are repaired once more. The next stage
# repairs what is left on the new route's own parasitics.
estimate_parasitics -placement
global_route -start_incremental
eco_repair_design 15 10
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion
flow_report $level 5_eco.repaired
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco.drv.rpt
puts "eco: [llength [eco_changed $before]] new or resized cells"

set nets [eco_changed_nets $connections]
if {[llength $nets]} {
  puts "eco route: [eco_route_nets $nets $reports/5_eco_drc.rpt 5_eco] markers"
}
flow_save $level 5_eco
