name,figure,value
epc_tile,bench_block_cycles,96
epc_tile,bench_cycles,34658
epc_tile,cell_area_um2,7043.85
epc_tile,core_area_um2,11664
epc_tile,die_area_um2,12135.2
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.003733
epc_tile,period_ns,0.889
epc_tile,power_mw,20.1812
epc_tile,setup_slack_ns,0.005367
epc_tile,synth_cells,45643
epc_tile,timed_endpoints,32388
epc_tile,wire_length_um,198118
