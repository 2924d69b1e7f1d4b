# leveret_epc hand-off views: abstract LEF and one Liberty corner per session
source flow/leveret_epc/setup.tcl
source flow/leveret_epc/view_paths.tcl

# Several corners in one session would give every view the slow clock to output
set role $::env(VIEW_ROLE)
read_db build/$level/final.odb
flow_read_liberty [list $role]
read_liberty -corner $role $sram_lib
read_liberty -corner $role $tile_views/epc_tile_$role.lib
set ::views_undriven_clock 1
set ::clock_tree_built 1
flow_read_sdc $sdc
flow_set_rc
set_propagated_clock [all_clocks]
read_spef build/$level/final_$role.spef

# The Liberty view is the make target, so it is written last and takes its name once it is whole
file mkdir build/$level/views
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$level/views/$level.lef
}
write_timing_model -scene $role -library_name ${level}_$role -cell_name $level build/$level/views/${level}_$role.lib.part

# Clock tree paths of clk with the tiles' own
unset_timing_derate
view_set_clock_tree_paths build/$level/views/${level}_$role.lib.part [view_clock_insertion clk $role]
file rename -force build/$level/views/${level}_$role.lib.part build/$level/views/${level}_$role.lib
