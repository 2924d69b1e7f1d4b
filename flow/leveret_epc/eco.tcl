# leveret_epc ECO on the routed database: timing repair on extracted parasitics, then an
# incremental route of the nets that changed
source flow/leveret_epc/setup.tcl

set ::clock_tree_built 1
top_open 4_route
set_propagated_clock [all_clocks]

# Clock nets are routed on M6 and M7, as at global route (flow/leveret_epc/groute.tcl).
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set block [ord::get_db_block]
set reports build/$level/reports

# Extracted parasitics, the same rules at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
flow_report $level 5_eco.before

# Unchanged cells are locked, so that only new and resized cells move when legalizing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair in both modes. The repair estimates the new wires from placement.
global_route -start_incremental
flow_repair_timing $sdc $shift_sdc $setup_margin $hold_margin 0 $max_utilization

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# Wires of every net on a changed cell are rebuilt
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_connect
# On the routed database the incremental global route of the changed nets ends with congestion,
# which stops the run (GRT-0116) unless allowed. It is allowed: the detailed router routes those
# nets, and the markers it leaves are reported and go to sign-off's routing check.
global_route -end_incremental -allow_congestion

# A repair that changed nothing leaves the routing as it was. Otherwise every net's wires are
# destroyed and the detailed router routes the whole design again from its guides, which the
# incremental global route has brought up to date. Routing only the changed nets on the routed
# database went from 21,198 markers at 10% of the router's first pass to 1,705,551 at 40%, and
# was stopped (runs/top_route.rst).
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  puts "eco route: [detailed_route_num_drvs] markers"
}
flow_save $level 5_eco
