# Bad input for flat_timing.tcl: the functional constraints with 200 ps more setup uncertainty on clk, as a period of 689 ps would give
source constraints/leveret_epc.func.sdc
set_clock_uncertainty -setup 227 [get_clocks clk]
