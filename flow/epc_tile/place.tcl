# epc_tile placement with scan chains
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl
source flow/scan.tcl

flow_open $level 1_floorplan $sdc
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
scan_stitch $scan_chains

# Port buffers and electrical repair. Both skip nets under case analysis, so scan_en is
# released for them, since shift needs its tree too.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair before legalization; SLVT swaps count against the share
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
global_connect

# Legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

flow_report $level 2_place
report_checks -path_delay max -group_path_count 10 -format end > build/$level/reports/2_place.paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> build/$level/reports/2_place.paths.rpt
if {[catch flow_check_placement message]} {
  flow_save $level 2_place.failed
  error $message
}
flow_save $level 2_place
