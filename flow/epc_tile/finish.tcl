# epc_tile finish: fill, final database, netlist and DEF for the GDS
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

set ::clock_tree_built 1
flow_open $level 4_route $sdc
set_propagated_clock [all_clocks]

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

flow_save $level final
write_def build/$level/final.def
write_verilog build/$level/final.v

# Parasitics for the timing views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef build/$level/reports/final.spef
flow_report $level final
