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

# Clock wires are estimated on M6 and M7, where they are routed. With the M5 estimate the third
# top build padded the near tiles for chain wires that routed 20% faster, and its west tile pins
# came out up to 59 ps early; with M6 and M7 the same tree reads within 8 ps of its routed
# arrivals there (runs/fourth_pass.rst).
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Trunk
# clk enters at the south-west corner. The trunk runs up the strip west of the first tile, along
# the spine under the SRAMs and into the network core at the die's centre, where the tree starts,
# so that no sink is much further from the root than the far tiles are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west_tile {}
set sram_bottom [$die yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    epc_tile {
      if {$west_tile eq "" || [$box xMin] + [$box yMin] < [$west_tile xMin] + [$west_tile yMin]} {
        set west_tile $box
      }
    }
    fakeram_256x64 { set sram_bottom [expr {min($sram_bottom, [$box yMin])}] }
  }
}
set strip_x [expr {([$core xMin] + [$west_tile xMin] - 2 * $dbu) / 2.0 / $dbu}]
set lane_y [expr {([$west_tile yMax] + $sram_bottom) / 2.0 / $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
# BUFx12f every 90 um reached the centre about 13 ps sooner than BUFx16f every 105 um, and
# inverters or BUFx24 were slower.
set trunk_step 90
set trunk_buffer BUFx12f_ASAP7_75t_SL
set root_net [top_clock_trunk clk [list [list $strip_x 0] [list $strip_x $lane_y] [list $centre_x $lane_y] \
  [list $centre_x $centre_y]] $trunk_step $trunk_buffer]

# Tile clock pins
# The builder clustered the twelve pins into an H-tree that doubled back along the spine and
# reached the far tiles about 200 ps after the root. They get a chain along the spine instead,
# and the nearer taps are padded to the latest one.
set srams [top_detach_sram_clocks]
set tap_buffer BUFx12f_ASAP7_75t_SL
set tile_pins [top_tile_clock_chains $root_net $centre_y $trunk_buffer $tap_buffer]

# Register groups
# One tree for all registers from the centre took about 330 ps. Each stop of the tile chains
# gets the registers nearest to it instead, and the builder makes one small tree for each
# group. The ring clock gets its tree in the same run.
set groups [top_register_groups $root_net $::top_clock_stops $centre_y $trunk_buffer]
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -root_buf $trunk_buffer -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -clk_nets [concat [lmap net $groups {$net getName}] [$ring_net getName]] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets

# The builder hung u_ring.ring_sr[0], which stands beside the ring pins at the die's bottom
# edge, on a branch net 115 um from its driver, and its clock slew at TT read 86.0 ps on the
# routed top against the 60 ps limit. Register clock pins more than 80 um from their driver get
# a buffer beside them; on the first top's tree that is this register alone, while 50 more
# within their groups' 60 um clusters stood 40 to 55 um away.
puts "clock: [top_buffer_far_sinks 80 BUFx4f_ASAP7_75t_SL] registers far from their clock driver buffered"

# Tile pins against the latest one, once the builder and the long-wire repair are done with
# every clock net
detailed_placement -max_displacement {70 70}
estimate_parasitics -placement
set tile_target [tcl::mathfunc::max {*}[lmap pin $tile_pins {top_arrival $pin late}]]
puts "clock: tile pins padded in [top_pad_pins [concat {*}[lmap pin $tile_pins {list $pin $tile_target}]] 8 \
  $tap_buffer 12] rounds"

# Groups against each other by their mean arrival, padded at their roots
estimate_parasitics -placement
set roots {}
foreach net $groups {
  set root [get_pins [[[$net getFirstOutput] getInst] getName]/A]
  set arrivals [lmap pin [top_group_clock_pins $net] {top_arrival $pin late}]
  set mean [top_mean_arrival [top_group_clock_pins $net] 0]
  puts [format "clock: group %s root at %.1f ps, register arrival %.1f to %.1f ps, mean %.1f ps" \
    [$net getName] [top_arrival $root late] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean]
  lappend roots $root $mean
}
puts "clock: group roots padded in [top_pad_pins [top_align_targets $roots] 10 $tap_buffer 20] rounds"

# Tile registers against top registers
# The tile registers sit the tile's latency behind their pin. The top's registers are aimed
# register_lead ps ahead of them, since the tiles' registers are the latest sinks and the
# insertion limit binds there, while the groups spread about 50 ps on their own. Whichever
# side is early is padded, the tiles at their pins and the groups at their roots.
set register_lead 40
estimate_parasitics -placement
set register_mean [top_mean_arrival [top_register_clock_pins] 0]
set tile_mean [top_mean_arrival $tile_pins $tile_latency]
puts [format "clock: mean arrival of top registers %.1f ps, of tile registers %.1f ps" $register_mean $tile_mean]
set shift [expr {abs($register_mean + $register_lead - $tile_mean)}]
if {$register_mean + $register_lead < $tile_mean} {
  set early [lmap {pin mean} $roots {set pin}]
} else {
  set early $tile_pins
}
set targets [concat {*}[lmap pin $early {list $pin [expr {[top_arrival $pin late] + $shift}]}]]
puts "clock: padded in [top_pad_pins $targets 10 $tap_buffer 20] rounds"

# Each buffer ahead of an SRAM's registers adds about 13 ps of hold at FF and 20 ps of insertion
# at SS to those registers, so one is placed and hold repair adds delay on the inputs for the rest.
# A BUFx2 there took 94 ps at SS on a leaf of 30 registers.
top_attach_sram_clocks $srams 10 1 BUFx6f_ASAP7_75t_SL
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

# Timing repair at both corners and in both modes
flow_repair_design
flow_repair_timing $sdc $shift_sdc $setup_margin $hold_margin 0 $max_utilization
detailed_placement -max_displacement {70 70}
global_connect
estimate_parasitics -placement

# Reports
flow_report $level 3_cts
top_clock_report $reports/3_cts.insertion.rpt $srams $tile_latency
flow_clock_report $level 3_cts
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
