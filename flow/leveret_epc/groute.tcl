# leveret_epc global route with repair on its parasitics
source flow/leveret_epc/setup.tcl

set ::clock_tree_built 1
top_open 3_cts
set_propagated_clock [all_clocks]

# Clock nets are routed on M6 and M7. With M4 to M7, the trunk, chain and tap nets took M4 and
# M5 for most of their length, and the latest register's insertion at SS read 686.6 ps at global
# route of the clock-tree database, against 615.4 ps with M6 and M7 and 617.6 ps on placement
# parasitics (make top-trial-clock-layers, runs/top_route.rst).
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer

# The clock-tree builder gives the upper nets of each register group's tree a double-spacing
# rule (CTS_NDR_*, 17 nets on the third top build). On the first pass of global route two of
# them alone overflowed their edges by 179 each, 9,000 of the 21,288 overflow in all (the root
# nets of the register groups at x 640 um and x 360 um, beside the SRAM grids); global route
# then spent 45 extra rounds and more ripping up the network core's nets around them. With
# the rule taken off, the first pass leaves 9,576, all in the core (runs/third_pass.rst). The
# clock's slew and insertion are judged on the routed parasitics as before.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: double-spacing rule taken off $ndr_nets clock nets"

# Layer adjustments by layer. M2 carries the followpin rails and the pin escapes, M4 and M6 the
# network's wires along the spine. Over the SRAM columns M6 is the only horizontal layer, since
# the SRAMs block M1 to M4 and the top's M6 straps stay off them, and it holds no pins, so it
# keeps 10% in reserve. At 25% the third build's global route left 393 overflow on M6, along
# x = 400 um over u_bank4's SRAM, where the detailed router later found room; the east tile
# chain's clock nets were detoured there by up to 45 um of M7. With 10% the same clock-tree
# database routes globally with no overflow after five extra rounds (runs/fourth_pass.rst).
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.1 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets between clock buffers (the trunk, the tile chains and the upper levels of each
# register group's tree) are routed first, with every other net set aside, on M6 and M7 alone.
# With the clock layers set for them in one route of all nets, global route still put 8 of
# these 162 nets on M4 and M5, the trunk segments among them, and routing the clock nets alone
# left 11 there. The east register group's second-level net (137 um, 13 leaf buffers beside
# u_bank4) then arrived 43 ps later than the clock stage's M6 and M7 estimate, which made the
# latest register of the fourth build 599.0 ps at SS (runs/fourth_pass.rst). Their guides from
# this first route are kept, and the route of all nets below still counts their tracks.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "BUF*" $master] || [string match "INV*" $master]} {
      incr buffers
    }
  }
  if {$loads && $loads == $buffers} {
    lappend tree_nets $net
  }
}
pin_access
set set_aside {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $tree_nets $net] < 0} {
    $net setSpecial
    lappend set_aside $net
  }
}
set_routing_layers -signal M6-$::top_layer -clock M6-$::top_layer
global_route -allow_congestion
set tree_guides {}
foreach net $tree_nets {
  foreach guide [$net getGuides] {
    lappend tree_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
  }
}
foreach net $set_aside {
  $net clearSpecial
}
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
puts "groute: [llength $tree_nets] clock tree nets routed first, [llength $tree_guides] guides"

# The tree's buffers stay where they are during repair, so that its nets are not routed again
set tree_cells {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend tree_cells $inst
    }
  }
}

# Global route and repair
set reports build/$level/reports
# Ten rounds of rip-up, then what overflow is left goes to the detailed router. Without the
# clock rule the flow's global route was still in its 19th extra round after 35 minutes; a
# scratch run with ten rounds left 420 overflow, 393 of it on M6, in a dozen spots of the
# network core, and read -153.9 ps of setup at SS before repair, against -133.6 ps on the first
# top and -3,160.7 ps on the second build, whose later rounds detoured the core's nets
# (runs/third_pass.rst).
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report $level 4_groute.before
# Repair on global-route parasitics routes the nets it changes as it goes, and that update stops
# the run on the overflow left above (GRT-0232) unless allowed; each call of global_route sets
# its own congestion settings, so the incremental route gets them too.
global_route -start_incremental -allow_congestion -congestion_iterations 10
flow_repair_design
flow_repair_timing $sdc $shift_sdc $groute_setup_margin $hold_margin 0 $max_utilization
detailed_placement -max_displacement {70 70}
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
flow_report $level 4_groute

# The tree nets get back the guides of their own route
foreach net $tree_nets {
  $net clearGuides
}
foreach item $tree_guides {
  lassign $item net layer via_layer box congested to_term
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsConnectedToTerm $to_term
}
set dbu [$block getDbUnitsPerMicron]
set low_nets 0
foreach net $tree_nets {
  set low_length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {[[$guide getLayer] getName] ni {M6 M7} && $length > $dbu} {
      set low_length [expr {$low_length + $length}]
    }
  }
  if {$low_length > 5 * $dbu} {
    incr low_nets
  }
}
puts "groute: $low_nets clock tree nets with guides below M6 longer than 5 um"
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/4_groute.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/4_groute.paths.rpt
flow_save $level 4_groute
