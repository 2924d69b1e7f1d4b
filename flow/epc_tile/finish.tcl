# epc_tile finish: fill, final database, netlist and parasitics
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

set ::clock_tree_built 1
flow_open $level 4_route $sdc
set_propagated_clock [all_clocks]

# Fill in every flavour, since the filler must match its neighbours' implant. Decap cells are
# left out because, placed after routing, they can break spacing to the wires.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement

# Database, DEF and netlist are written before extraction, which drops the router's patches.
# The database takes its name last, so that a stopped run leaves no final database behind.
write_db build/$level/final.odb.part
write_def build/$level/final.def
write_verilog build/$level/final.v

# Parasitics. The kit has one set of RC rules, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef build/$level/final_$role.spef
}

foreach role $::flow_roles {
  read_spef -corner $role build/$level/final_$role.spef
}
flow_report $level final
flow_clock_report $level final
report_checks -path_delay max -group_path_count 5 -format end > build/$level/reports/final.paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> build/$level/reports/final.paths.rpt

file rename -force build/$level/final.odb.part build/$level/final.odb
