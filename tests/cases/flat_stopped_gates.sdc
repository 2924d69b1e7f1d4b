# Bad input for flat_timing.tcl: the shift constraints with only the falling edge let through every clock gate, as OpenSTA treats the gates of the kit's own SEQ Liberty once scan_en is 1
source constraints/leveret_epc.shift.sdc
set_case_analysis falling [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == GCLK"]
