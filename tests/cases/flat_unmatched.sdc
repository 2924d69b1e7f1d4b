# Bad input for flat_timing.tcl: the functional constraints and an exception on a register that no tile has
source constraints/leveret_epc.func.sdc
set_false_path -to [get_pins u_tile*/window.no_such_register*/D]
