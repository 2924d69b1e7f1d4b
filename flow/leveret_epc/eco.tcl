# leveret_epc ECO on the routed database: timing repair on extracted parasitics, then an
# incremental route of the nets that changed
source flow/leveret_epc/setup.tcl

set ::clock_tree_built 1
top_open 4_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock nets are routed on M6 and M7, as at global route (flow/leveret_epc/groute.tcl).
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set reports build/$level/reports

# Extracted parasitics, the same rules at every corner. extract_parasitics alone annotates no
# corner of the timer: the first ECO repaired on pin loads without wires (+42.4 ps of setup at
# SS, where the same database read -66.9 ps from its SPEF). The parasitics therefore go through
# a SPEF, read at each corner as the finish stage reads its own. A net named as an instance (the
# trunk buffers drive nets of their own names) reads in SPEF as a pin of that instance, so such
# nets are renamed first, as in the finish stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef build/$level/5_eco.before.spef
foreach role $::flow_roles {
  read_spef -corner $role build/$level/5_eco.before.spef
}
flow_report $level 5_eco.before

# Cells are compared with this list after the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# New and resized cells, against the list above
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc eco_legalize {before} {
  set changed {}
  foreach inst [eco_changed $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_repair_design {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# Repair in both modes on the extracted parasitics: slew and capacitance first (the first
# routed top left 184 pins over the 0.32 ns slew limit at SS), with a margin, then timing.
# On the routed database an incremental global route ends with congestion, which stops the
# run (GRT-0116) unless allowed. It is allowed: the detailed router routes the whole design
# again below, and the markers it leaves go to sign-off's routing check.
global_route -start_incremental
eco_repair_design
flow_repair_timing $sdc $shift_sdc $route_setup_margin $hold_margin 0 $max_utilization
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion

# The nets that the repair added have no extracted parasitics: a trial on the first routed top
# left 30 pins over the slew limit, up to 0.372 ns. Every net is estimated again, from
# placement, since an estimate from the incremental global route stopped on a net that it had
# left unfinished (RSZ-0074), and slew and capacitance are repaired once more.
estimate_parasitics -placement
global_route -start_incremental
eco_repair_design
eco_legalize $before
global_connect
global_route -end_incremental -allow_congestion
flow_report $level 5_eco.repaired
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco.drv.rpt

set changed [eco_changed $before]
puts "eco: [llength $changed] new or resized cells"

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
