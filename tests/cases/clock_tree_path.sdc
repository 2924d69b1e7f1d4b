# clock_tree_path case (ps, fF)

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_input_delay -clock clk -max 445 [get_ports din]
set_input_delay -clock clk -min 0 [get_ports din]
set_load 10 [all_outputs]
set_output_delay -clock clk -max 320 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
