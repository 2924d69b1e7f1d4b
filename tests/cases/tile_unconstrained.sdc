# Bad input for the placement gate: the clock alone, so every port path is unconstrained
create_clock -name clk -period 889 [get_ports clk]
