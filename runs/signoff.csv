name,figure,value
jammer,bench_cycles,2317
jammer,bench_lane_dwords_per_cycle,1
jammer,bench_lost_dwords,0
jammer,bench_read_latency_cycles,7
jammer,bench_store_dwords_per_cycle,4
jammer,cell_area_um2,572844
jammer,core_area_um2,7.98102e+06
jammer,die_area_um2,7.98102e+06
jammer,excepted_endpoints,350
jammer,exceptions,7
jammer,hold_slack_ns,0.060227
jammer,max_delays_ns,9
jammer,period_ns,9.411
jammer,power_mw,75.4626
jammer,setup_slack_ns,1.25424
jammer,synth_cells,20410
jammer,timed_endpoints,26221
jammer,wire_length_um,4.30785e+06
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
