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
# Slew is repaired with a 10% margin here, and again on extracted parasitics after the route
# (below).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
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

# Slew on extracted parasitics. Global-route parasitics read low: a tile repaired on them left
# 19 pins over the 0.32 ns slew limit at sign-off, up to 0.339 ns at FF, on the scan enable pins
# of the intensity clock gates, where one BUFx16f drove 89 pins (83 fF). A 10% margin at global
# route added one buffer and left the same pins at 0.348 ns, and a fanout limit of 40 there put
# BUFx2 cells on 40 pins and left 0.391 ns. So the routed tile is extracted, repaired on that
# with the SPEF read at each corner, the new and resized cells legalized with the rest locked,
# and every net routed again from its updated guides.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef build/$level/4_route.before.spef
foreach role $::flow_roles {
  read_spef -corner $role build/$level/4_route.before.spef
}
flow_report $level 4_route.before
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental -allow_congestion
puts "route repair: [llength $changed] new or resized cells"
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc build/$level/reports/4_route_repair_drc.rpt -drc_report_iter_step 5 \
    -verbose 1
  set markers [detailed_route_num_drvs]
  puts "detailed route after repair: $markers markers"
  if {$markers > 0} {
    flow_save $level 4_route.failed
    error "detailed route after repair left $markers markers"
  }
}
flow_save $level 4_route
