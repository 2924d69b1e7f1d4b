# epc_tile floorplan: outline from the netlist, scan flops, taps, power grid and pins
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl
source flow/scan.tcl

flow_read_lefs
flow_read_liberty
read_verilog build/$level/synth.v
link_design $level
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
flow_set_rc

# Scan flops before sizing, so the outline counts their area
scan_swap_flops

# Square outline for the target utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_side [expr {sqrt($cell_area * $growth / $utilization)}]
set die_side [expr {round(($core_side + 2 * $core_margin) / $die_step) * $die_step}]
set core_side [expr {$die_side - 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, die %.2f um square, core %.2f um" $cell_area $die_side $core_side]
initialize_floorplan -site $::kit_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $::kit_dir/openRoad/make_tracks.tcl

# Constants get a tie cell each
foreach tie [list $::kit_tie_low $::kit_tie_high] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

# Taps and end caps, as the platform places them
set ::env(TAP_CELL_NAME) $::kit_tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::kit_dir/openRoad/tapcell.tcl

source flow/epc_tile/pdn.tcl

# Pins, all on the north edge (the spine side). The clock sits at the middle.
# West of it the control and scan pins; east of it write-back, then the window bus at the east end,
# which faces the network core for a tile placed unflipped west of the core.
set middle [expr {$die_side / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_side] -pin_size {0.024 0.24} -force_to_die_boundary
set control_pins [get_ports {rst_n cfg_load cfg_data scan_en scan_in[*] scan_out[*]}]
set writeback_pins [get_ports {wb_valid wb_ready wb_row[*] wb_data[*] win_free}]
set window_pins [get_ports {win_valid win_apply win_index[*] win_data[*]}]
set east_start [expr {$middle + 2}]
set east_end [expr {$die_side - $core_margin}]
set split [expr {$east_start + ($east_end - $east_start) * [llength $writeback_pins] \
  / ([llength $writeback_pins] + [llength $window_pins])}]
set west [format "%.3f-%.3f" $core_margin [expr {$middle - 2}]]
set writeback [format "%.3f-%.3f" $east_start [expr {$split - 0.5}]]
set window [format "%.3f-%.3f" [expr {$split + 0.5}] $east_end]
set_io_pin_constraint -pin_names $control_pins -region top:$west
set_io_pin_constraint -pin_names $writeback_pins -region top:$writeback
set_io_pin_constraint -pin_names $window_pins -region top:$window
set_io_pin_constraint -group -order -pin_names [get_ports {wb_data[*]}]
set_io_pin_constraint -group -order -pin_names [get_ports {win_data[*]}]
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude bottom:*

flow_save $level 1_floorplan
