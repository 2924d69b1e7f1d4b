# epc_tile functional mode, in ps and fF

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in functional operation. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load. The timing views are written with the clock port undriven
# (views_undriven_clock), because the timing model would count its delay into every arc.
# Their input tables are measured with every input undriven (views_undriven_inputs), since a
# driving cell would fix the slew at the pin.
if {![info exists ::views_undriven_inputs]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
}
if {![info exists ::views_undriven_clock]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the tile's registers. The flow's hold repair sets
# flow_port_hold_margin to take that much off every minimum input delay, as margin for port paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early [expr {[info exists ::flow_port_hold_margin] ? -$::flow_port_hold_margin : 0}]

# The bank read register reaches win_* in one cycle: 85 ps clock to output, 60 ps select and up to 175 ps of
# repeated wire at SS, with OCV, 100 ps of skew and margin, leave the tile about 290 ps of the 889 ps.
set window_inputs [get_ports {win_valid win_index[*] win_data[*] win_apply}]
set_input_delay {*}$outside -max 600 $window_inputs

# Window data passes the 8-to-1 select and the spine wire, which at FF on the routed top arrive at least
# 75 ps after the tile registers' mean clock (u_tile3, the tile nearest the banks). We take 50 ps and keep
# the rest for a top rebuild. The handshake comes straight from sequencer registers and stays at 40 ps,
# although it reaches u_tile3 about 15 ps ahead of that mean. Flat hold there rests on the hold buffers
# that the shift constraints (0 ps) put on these inputs.
set_input_delay {*}$outside -min [expr {50 + $early}] [get_ports {win_data[*]}]
set_input_delay {*}$outside -min [expr {40 + $early}] [get_ports {win_valid win_index[*] win_apply}]

# Write-back and window handshake, registered on the top side with the same distance
set writeback_outputs [get_ports {wb_valid wb_row[*] wb_data[*] win_free}]
set_output_delay {*}$outside -max 600 $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs
set_input_delay {*}$outside -max 600 [get_ports wb_ready]
set_input_delay {*}$outside -min $early [get_ports wb_ready]

# Configuration load and the reset, synchronized in the top
set control_inputs [get_ports {cfg_load cfg_data rst_n}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min $early $control_inputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min $early $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
