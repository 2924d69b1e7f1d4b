# Bad input for the placement gate: a port name that matches nothing
source constraints/epc_tile.func.sdc
set_input_delay -clock clk 600 [get_ports win_data_missing]
