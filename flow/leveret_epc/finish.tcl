# leveret_epc finish: fill, final database, netlist and parasitics
source flow/leveret_epc/setup.tcl
source flow/lib/top_clock.tcl

set ::clock_tree_built 1
top_open 7_vt
set_propagated_clock [all_clocks]

# Fill in every flavour, to match the neighbours' implant. No decap after routing.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement

# A net named as an instance (the trunk buffers drive nets of their own names) reads in SPEF
# as a pin of that instance, so such nets are renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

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
set reports build/$level/reports
flow_report $level final
flow_clock_report $level final
top_clock_report $reports/final.insertion.rpt {} [lindex [top_tile_latency $tile_views 595] 0]
report_checks -path_delay max -group_path_count 10 -format end > $reports/final.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/final.paths.rpt

file rename -force build/$level/final.odb.part build/$level/final.odb
