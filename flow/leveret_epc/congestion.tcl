# leveret_epc global route of the placement, read for congestion before the clock tree
source flow/leveret_epc/setup.tcl
source flow/lib/top_congestion.tcl

top_open 2_place

# Global route
set reports build/$level/reports
file mkdir $reports
# The clock is still one net with a sink on every flop, so it is left to the tree. Ten rounds
# of rip-up show where the placement overflows, and more only add run time at this stage.
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/2_grt.congestion.rpt
flow_save $level 2_grt

# Use at the network core and across the inner SRAM pairs
# The core lies between the inner pairs, over the spine between the tile rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
set tile_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend srams [list [$box xMin] [$box xMax]] }
    epc_tile { lappend tile_edges [$box yMin] [$box yMax] }
  }
}
set srams [lsort -integer -index 0 $srams]
set tile_edges [lsort -integer $tile_edges]
set spine_low [lindex $tile_edges [expr {[llength $tile_edges] / 2 - 1}]]
set spine_high [lindex $tile_edges [expr {[llength $tile_edges] / 2}]]
set regions [list \
  "network core" [list [lindex $srams 3 1] $spine_low [lindex $srams 4 0] $spine_high] \
  "west inner pair" [list [lindex $srams 2 0] $spine_low [lindex $srams 3 1] $spine_high] \
  "east inner pair" [list [lindex $srams 4 0] $spine_low [lindex $srams 5 1] $spine_high]]
set channel [open $reports/2_grt.layers.rpt w]
foreach {name box} $regions {
  lassign [lmap value $box {expr {double($value) / $dbu}}] x_low y_low x_high y_high
  puts $channel [format "%s: x %.1f to %.1f um, y %.1f to %.1f um" $name $x_low $x_high $y_low $y_high]
  dict for {layer use} [top_region_use $box] {
    lassign $use usage capacity overflow
    puts $channel [format "  %-3s usage %9.0f of %9.0f (%5.1f%%), %d gcells over" $layer $usage $capacity \
      [expr {100.0 * $usage / max($capacity, 1)}] $overflow]
  }
}
close $channel
puts [exec cat $reports/2_grt.layers.rpt]
top_congestion_png build/$level/congestion.png
