# leveret_epc scan shift mode (ps, fF)

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift holds every scan flop on its scan input, which is what this mode times
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port electrical environment. The timing views are written with the clock ports undriven
# (views_undriven_clock), because the timing model would count their delay into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::views_undriven_clock]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ports on clk
set clk_inputs [get_ports {rst_n in_valid in_data[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$clk_outside -max 2500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {in_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$clk_outside -max 2500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports on ring_clk, with chain 12
set ring_inputs [get_ports {ring_rst_n ring_shift ring_update ring_in scan_in[12]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out scan_out[12]}]
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n are released at any time and their synchronizers take the release to
# the clock, so each is bounded to one period of its clock with latency ignored and has no
# removal check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing
# The synchronizers stay off the chains and still capture in shift, so the crossings between
# the two asynchronous clocks remain. Each is bounded to one clk period of the functional mode
# with latency ignored and given no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
