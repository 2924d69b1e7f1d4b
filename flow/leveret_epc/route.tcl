# leveret_epc detailed route of the global route's guides
source flow/leveret_epc/setup.tcl

set ::clock_tree_built 1
top_open 4_groute
set_propagated_clock [all_clocks]

# Detailed route, with a marker report every few iterations
set reports build/$level/reports
detailed_route -output_drc $reports/4_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Markers that the router leaves are kept in its report, and the routed database goes on to
# the ECO and sign-off, whose routing check lists them
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"
flow_save $level 4_route
