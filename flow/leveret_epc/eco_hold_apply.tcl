# leveret_epc hold ECO, second session: the buffers that eco_hold.tcl chose, inserted on the second
# ECO's routed database, which no extraction has touched in this session, so that the router's
# patches stay. Only the nets of the new buffers are routed again: the rest of the route, and so
# its timing, stays as the second ECO left it.
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl
source flow/lib/top_eco_hold.tcl

set ::clock_tree_built 1
top_open 6_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_layer-$::top_layer -clock M6-$::top_layer
set reports build/$level/reports
set buffer_cell BUFx2_ASAP7_75t_R

set before [eco_masters]
set connections [eco_snapshot]
global_route -start_incremental
set channel [open build/$level/6_hold.pins.tsv r]
set index 0
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] key count
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins $key] -buffer_cell $buffer_cell -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index
    incr index
  }
}
close $channel
puts "eco hold: $index buffers"

if {$index} {
  eco_legalize $before
  global_connect
  global_route -end_incremental -allow_congestion
  puts "eco hold: [llength [eco_changed $before]] new cells"
  puts "eco hold route: [eco_route_nets [eco_changed_nets $connections] $reports/6_hold_drc.rpt 6_hold] markers"
} else {
  global_route -end_incremental -allow_congestion
}
flow_save $level 6_hold
