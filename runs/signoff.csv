name,figure,value
epc_tile,bench_block_cycles,96
epc_tile,bench_cycles,34658
epc_tile,cell_area_um2,7031.88
epc_tile,core_area_um2,11664
epc_tile,die_area_um2,12135.2
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.002932
epc_tile,period_ns,0.889
epc_tile,power_mw,20.0994
epc_tile,setup_slack_ns,0.005825
epc_tile,synth_cells,45643
epc_tile,timed_endpoints,32388
epc_tile,wire_length_um,197060
leveret_epc,bench_cycles,4633
leveret_epc,bench_out80_pixels_per_cycle,6.4
leveret_epc,bench_out80_stall_cycles,0
leveret_epc,bench_pixels_per_cycle,7.783
leveret_epc,bench_steady_from_ns,1056.1
leveret_epc,bench_steady_to_ns,3512.4
leveret_epc,cell_area_um2,8647.78
leveret_epc,core_area_um2,241664
leveret_epc,die_area_um2,242805
leveret_epc,excepted_endpoints,460
leveret_epc,exceptions,18
leveret_epc,hold_slack_ns,0.010202
leveret_epc,max_delays_ns,15.889
leveret_epc,period_ns,0.889
leveret_epc,power_mw,325.932
leveret_epc,setup_slack_ns,0.004711
leveret_epc,synth_cells,50173
leveret_epc,timed_endpoints,39042
leveret_epc,wire_length_um,937605
