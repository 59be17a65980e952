name,figure,value
lane,bench_cycles,2317
lane,bench_lane_dwords_per_cycle,1
lane,bench_lost_dwords,0
lane,bench_read_latency_cycles,7
lane,bench_store_dwords_per_cycle,4
lane,cell_area_um2,564311
lane,core_area_um2,891451
lane,die_area_um2,891451
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.03713
lane,period_ns,9.411
lane,power_mw,16.5242
lane,setup_slack_ns,1.19952
lane,synth_cells,17497
lane,timed_endpoints,26356
lane,wire_length_um,1.42864e+06
