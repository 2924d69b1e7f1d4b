# epc_tile views for the top: abstract LEF and one Liberty corner per session
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

# Several corners in one session would give every view the slow clock to output
set role $::env(VIEW_ROLE)
set stage $::env(VIEW_STAGE)
set built_tree [expr {$stage ne "2_place"}]
read_db build/$level/$stage.odb
flow_read_liberty [list $role]
set ::views_undriven_clock 1
set ::clock_tree_built $built_tree
flow_read_sdc $sdc
flow_set_rc

# The models carry the tile's own clock insertion once it has a tree
if {$built_tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists build/$level/${stage}_$role.spef]} {
  read_spef build/$level/${stage}_$role.spef
} else {
  estimate_parasitics -placement
}

file mkdir build/$level/views
# Scalar input arcs, which view_tables.py replaces by tables
write_timing_model -scene $role -library_name ${level}_$role -cell_name $level build/$level/views/${level}_$role.scalar.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$level/views/$level.lef
}
