# epc_tile scan shift at 200 MHz, in ps and fF

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held high for the whole shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Port drive and load. The timing views are written with the clock port undriven
# (views_undriven_clock), because the timing model would count its delay into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
if {![info exists ::views_undriven_clock]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets, half the shift period on every port. The flow's hold repair sets
# flow_port_hold_margin to take that much off the minimum input delay, as margin for port paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early [expr {[info exists ::flow_port_hold_margin] ? -$::flow_port_hold_margin : 0}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs

# Window data keeps its functional minimum, since the select and the wire are the same in shift. At 0 ps
# the D pins of the window input registers, which shift ignores, would take two hold buffers per bit.
set window_data [get_ports {win_data[*]}]
set other_inputs [lmap port $inputs {expr {$port in $window_data ? [continue] : $port}}]
set_input_delay {*}$outside -min $early $other_inputs
set_input_delay {*}$outside -min [expr {50 + $early}] $window_data
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
