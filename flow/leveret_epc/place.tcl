# leveret_epc placement of the top's own cells, with scan chains
source flow/leveret_epc/setup.tcl
source flow/scan.tcl
source flow/lib/top_scan.tcl

top_open 1_floorplan

# Global placement around the fixed tiles and SRAMs, spread where the routing estimate is
# crowded (setup.tcl)
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
top_scan_stitch

# Port buffers and electrical repair. Both skip nets under case analysis, so scan_en is
# released for them, since shift needs its buffer tree too.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legal placement
# Repair puts repeaters along the nets' Steiner trees, which cross the tiles. The search for a
# legal site reaches 70 um, so that one from the middle of a tile gets out of it.
detailed_placement -max_displacement {70 70}
optimize_mirroring
estimate_parasitics -placement

# Reports
flow_report $level 2_place
set paths build/$level/reports/2_place.paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $paths

# Bank read register to tile input, the one-cycle crossing
report_checks -path_delay max -from [get_cells u_bank*read_data*] -through [get_pins u_tile*/win_data*] \
  -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths

if {[catch flow_check_placement message]} {
  flow_save $level 2_place.failed
  error $message
}
flow_save $level 2_place
write_def build/$level/2_place.def
