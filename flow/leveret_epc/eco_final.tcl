# leveret_epc second ECO: slew, capacitance and timing repaired on the parasitics of the first
# ECO's route, which its own second repair could only estimate
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl

set ::clock_tree_built 1
top_open 5_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set reports build/$level/reports

eco_extract build/$level/6_eco.before.spef
flow_report $level 6_eco.before
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco.before.drv.rpt
set before [eco_masters]

# The route below is a new one of the whole design, so the slew and capacitance margins are
# wider than the first ECO's, to leave room for wires that come out differently
global_route -start_incremental
eco_repair_design 25 15
flow_repair_timing $sdc $shift_sdc $route_setup_margin $hold_margin 0 $max_utilization
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion
flow_report $level 6_eco.repaired

set changed [eco_changed $before]
puts "eco final: [llength $changed] new or resized cells"
if {[llength $changed]} {
  puts "eco final route: [eco_reroute $reports/6_eco_drc.rpt] markers"
}
flow_save $level 6_eco
