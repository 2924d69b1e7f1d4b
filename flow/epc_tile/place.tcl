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

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

flow_report $level 2_place
report_checks -path_delay max -group_path_count 10 -format end > build/$level/reports/2_place.paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> build/$level/reports/2_place.paths.rpt
flow_save $level 2_place
