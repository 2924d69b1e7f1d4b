# Trial, not a flow stage: global route of the clock-tree database with the clock nets held to
# the layers CLOCK_LAYERS (such as M6-M7), and the clock arrivals on global-route parasitics.
# It changes no saved database. Run by make top-trial-clock-layers for M4-M7 (the flow's
# range) and M6-M7, each in a session of its own.
source flow/leveret_epc/setup.tcl
source flow/lib/top_clock.tcl

if {![info exists ::env(CLOCK_LAYERS)] || ![regexp {^M[2-7]-M[2-7]$} $::env(CLOCK_LAYERS)]} {
  error "trial: set CLOCK_LAYERS to a range such as M6-M7"
}
set clock_layers $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
top_open 3_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $::min_layer-$::top_layer -clock $clock_layers

# The global route stage's layer adjustments
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.25 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set tag trial_clock_$clock_layers
set reports build/$level/reports
pin_access
global_route -congestion_report_file $reports/$tag.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
flow_report $level $tag
top_clock_report $reports/$tag.insertion.rpt {} [lindex [top_tile_latency $tile_views 595] 0]
