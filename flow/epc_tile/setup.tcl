# epc_tile settings by stage
set level epc_tile
set sdc constraints/epc_tile.func.sdc
set shift_sdc constraints/epc_tile.shift.sdc

# Floorplan: cell area after scan, plus expected growth from port buffers, repair and taps, at 58%
set utilization 0.58
set growth 1.04
set core_margin 1.08
# Die sides are whole multiples of the row height and the M5 pitch, so mirrored copies stay on the top's tracks
set die_step 2.16

# Routing and scan
set min_layer M2
set top_layer M6
set clock_min_layer M4
set scan_chains 4
set nonscan_flops {}

# Placement
set place_density 0.64

# Timing repair
set setup_margin 10
set hold_margin 10
set port_hold_margin 10
set max_utilization 70
