name,figure,value
jammer,bench_cycles,20619
jammer,bench_lane_dwords_per_cycle,1
jammer,bench_lost_dwords,0
jammer,bench_read_latency_cycles,7
jammer,bench_store_dwords_per_cycle,4
jammer,bench_sustained_end_ns,329115
jammer,bench_sustained_start_ns,135059
jammer,cell_area_um2,590320
jammer,core_area_um2,7.98102e+06
jammer,die_area_um2,7.98102e+06
jammer,excepted_endpoints,350
jammer,exceptions,7
jammer,hold_slack_ns,0.090038
jammer,max_delays_ns,9
jammer,period_ns,9.411
jammer,power_mw,137.912
jammer,setup_slack_ns,1.52616
jammer,synth_cells,20371
jammer,timed_endpoints,26221
jammer,wire_length_um,5.22955e+06
jammer_crc,bench_cycles,20619
jammer_crc,bench_lane_dwords_per_cycle,1
jammer_crc,bench_lost_dwords,0
jammer_crc,bench_read_latency_cycles,7
jammer_crc,bench_store_dwords_per_cycle,4
jammer_crc,bench_sustained_end_ns,329115
jammer_crc,bench_sustained_start_ns,135059
jammer_crc,cell_area_um2,590320
jammer_crc,core_area_um2,7.98102e+06
jammer_crc,die_area_um2,7.98102e+06
jammer_crc,excepted_endpoints,350
jammer_crc,exceptions,7
jammer_crc,hold_slack_ns,0.090038
jammer_crc,max_delays_ns,9
jammer_crc,period_ns,9.411
jammer_crc,power_mw,142.438
jammer_crc,setup_slack_ns,1.52616
jammer_crc,synth_cells,20371
jammer_crc,timed_endpoints,26221
jammer_crc,wire_length_um,5.22955e+06
jammer_delimiters,bench_cycles,20656
jammer_delimiters,bench_lane_dwords_per_cycle,1
jammer_delimiters,bench_lost_dwords,0
jammer_delimiters,bench_read_latency_cycles,7
jammer_delimiters,bench_store_dwords_per_cycle,4
jammer_delimiters,bench_sustained_end_ns,457081
jammer_delimiters,bench_sustained_start_ns,262676
jammer_delimiters,cell_area_um2,614982
jammer_delimiters,core_area_um2,7.98102e+06
jammer_delimiters,die_area_um2,7.98102e+06
jammer_delimiters,excepted_endpoints,354
jammer_delimiters,exceptions,7
jammer_delimiters,hold_slack_ns,0.106253
jammer_delimiters,max_delays_ns,9
jammer_delimiters,period_ns,9.411
jammer_delimiters,power_mw,132.96
jammer_delimiters,setup_slack_ns,0.28203
jammer_delimiters,synth_cells,20675
jammer_delimiters,timed_endpoints,26525
jammer_delimiters,wire_length_um,5.2183e+06
jammer_fixes,bench_cycles,20656
jammer_fixes,bench_lane_dwords_per_cycle,1
jammer_fixes,bench_lost_dwords,0
jammer_fixes,bench_read_latency_cycles,7
jammer_fixes,bench_store_dwords_per_cycle,4
jammer_fixes,bench_sustained_end_ns,457081
jammer_fixes,bench_sustained_start_ns,262676
jammer_fixes,cell_area_um2,607022
jammer_fixes,core_area_um2,7.98102e+06
jammer_fixes,die_area_um2,7.98102e+06
jammer_fixes,excepted_endpoints,354
jammer_fixes,exceptions,7
jammer_fixes,hold_slack_ns,0.102014
jammer_fixes,max_delays_ns,9
jammer_fixes,period_ns,9.411
jammer_fixes,power_mw,132.79
jammer_fixes,setup_slack_ns,0.096265
jammer_fixes,synth_cells,21178
jammer_fixes,timed_endpoints,26525
jammer_fixes,wire_length_um,5.69905e+06
jammer_power,bench_cycles,20619
jammer_power,bench_lane_dwords_per_cycle,1
jammer_power,bench_lost_dwords,0
jammer_power,bench_read_latency_cycles,7
jammer_power,bench_store_dwords_per_cycle,4
jammer_power,bench_sustained_end_ns,329115
jammer_power,bench_sustained_start_ns,135059
jammer_power,cell_area_um2,594846
jammer_power,core_area_um2,7.98102e+06
jammer_power,die_area_um2,7.98102e+06
jammer_power,excepted_endpoints,350
jammer_power,exceptions,7
jammer_power,hold_slack_ns,0.063628
jammer_power,max_delays_ns,9
jammer_power,period_ns,9.411
jammer_power,power_mw,125.204
jammer_power,setup_slack_ns,1.07987
jammer_power,synth_cells,20371
jammer_power,timed_endpoints,26221
jammer_power,wire_length_um,5.23063e+06
jammer_sasorder,bench_cycles,20656
jammer_sasorder,bench_lane_dwords_per_cycle,1
jammer_sasorder,bench_lost_dwords,0
jammer_sasorder,bench_read_latency_cycles,7
jammer_sasorder,bench_store_dwords_per_cycle,4
jammer_sasorder,bench_sustained_end_ns,457081
jammer_sasorder,bench_sustained_start_ns,262676
jammer_sasorder,cell_area_um2,602992
jammer_sasorder,core_area_um2,7.98102e+06
jammer_sasorder,die_area_um2,7.98102e+06
jammer_sasorder,excepted_endpoints,354
jammer_sasorder,exceptions,7
jammer_sasorder,hold_slack_ns,0.096288
jammer_sasorder,max_delays_ns,9
jammer_sasorder,period_ns,9.411
jammer_sasorder,power_mw,131.935
jammer_sasorder,setup_slack_ns,0.205079
jammer_sasorder,synth_cells,20576
jammer_sasorder,timed_endpoints,26525
jammer_sasorder,wire_length_um,5.68705e+06
jammer_spares,bench_cycles,20656
jammer_spares,bench_lane_dwords_per_cycle,1
jammer_spares,bench_lost_dwords,0
jammer_spares,bench_read_latency_cycles,7
jammer_spares,bench_store_dwords_per_cycle,4
jammer_spares,bench_sustained_end_ns,457081
jammer_spares,bench_sustained_start_ns,262676
jammer_spares,cell_area_um2,614982
jammer_spares,core_area_um2,7.98102e+06
jammer_spares,die_area_um2,7.98102e+06
jammer_spares,excepted_endpoints,354
jammer_spares,exceptions,7
jammer_spares,hold_slack_ns,0.106253
jammer_spares,max_delays_ns,9
jammer_spares,period_ns,9.411
jammer_spares,power_mw,132.547
jammer_spares,setup_slack_ns,0.28203
jammer_spares,synth_cells,20665
jammer_spares,timed_endpoints,26525
jammer_spares,wire_length_um,5.2183e+06
jammer_store64,bench_cycles,20656
jammer_store64,bench_lane_dwords_per_cycle,1
jammer_store64,bench_lost_dwords,0
jammer_store64,bench_read_latency_cycles,7
jammer_store64,bench_store_dwords_per_cycle,4
jammer_store64,bench_sustained_end_ns,457081
jammer_store64,bench_sustained_start_ns,262676
jammer_store64,cell_area_um2,598899
jammer_store64,core_area_um2,7.98102e+06
jammer_store64,die_area_um2,7.98102e+06
jammer_store64,excepted_endpoints,354
jammer_store64,exceptions,7
jammer_store64,hold_slack_ns,0.01559
jammer_store64,max_delays_ns,9
jammer_store64,period_ns,9.411
jammer_store64,power_mw,131.108
jammer_store64,setup_slack_ns,0.722237
jammer_store64,synth_cells,20642
jammer_store64,timed_endpoints,26525
jammer_store64,wire_length_um,5.53304e+06
lane,bench_cycles,20619
lane,bench_lane_dwords_per_cycle,1
lane,bench_lost_dwords,0
lane,bench_read_latency_cycles,7
lane,bench_store_dwords_per_cycle,4
lane,bench_sustained_end_ns,329115
lane,bench_sustained_start_ns,135059
lane,cell_area_um2,567934
lane,core_area_um2,891451
lane,die_area_um2,891451
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.0653
lane,period_ns,9.411
lane,power_mw,27.2242
lane,setup_slack_ns,1.04391
lane,synth_cells,17535
lane,timed_endpoints,26380
lane,wire_length_um,1.49545e+06
lane_crc,bench_cycles,20619
lane_crc,bench_lane_dwords_per_cycle,1
lane_crc,bench_lost_dwords,0
lane_crc,bench_read_latency_cycles,7
lane_crc,bench_store_dwords_per_cycle,4
lane_crc,bench_sustained_end_ns,329115
lane_crc,bench_sustained_start_ns,135059
lane_crc,cell_area_um2,591338
lane_crc,core_area_um2,891451
lane_crc,die_area_um2,891451
lane_crc,excepted_endpoints,0
lane_crc,exceptions,1
lane_crc,hold_slack_ns,0.068881
lane_crc,period_ns,9.411
lane_crc,power_mw,28.3555
lane_crc,setup_slack_ns,0.88616
lane_crc,synth_cells,18963
lane_crc,timed_endpoints,26954
lane_crc,wire_length_um,1.62931e+06
lane_delimiters,bench_cycles,20656
lane_delimiters,bench_lane_dwords_per_cycle,1
lane_delimiters,bench_lost_dwords,0
lane_delimiters,bench_read_latency_cycles,7
lane_delimiters,bench_store_dwords_per_cycle,4
lane_delimiters,bench_sustained_end_ns,457081
lane_delimiters,bench_sustained_start_ns,262676
lane_delimiters,cell_area_um2,610092
lane_delimiters,core_area_um2,891451
lane_delimiters,die_area_um2,891451
lane_delimiters,excepted_endpoints,0
lane_delimiters,exceptions,1
lane_delimiters,hold_slack_ns,0.104787
lane_delimiters,period_ns,9.411
lane_delimiters,power_mw,24.1454
lane_delimiters,setup_slack_ns,0.533519
lane_delimiters,synth_cells,19789
lane_delimiters,timed_endpoints,27164
lane_delimiters,wire_length_um,1.64356e+06
lane_fixes,bench_cycles,20656
lane_fixes,bench_lane_dwords_per_cycle,1
lane_fixes,bench_lost_dwords,0
lane_fixes,bench_read_latency_cycles,7
lane_fixes,bench_store_dwords_per_cycle,4
lane_fixes,bench_sustained_end_ns,457081
lane_fixes,bench_sustained_start_ns,262676
lane_fixes,cell_area_um2,606213
lane_fixes,core_area_um2,891451
lane_fixes,die_area_um2,891451
lane_fixes,excepted_endpoints,0
lane_fixes,exceptions,1
lane_fixes,hold_slack_ns,0.089709
lane_fixes,period_ns,9.411
lane_fixes,power_mw,24.0131
lane_fixes,setup_slack_ns,0.937604
lane_fixes,synth_cells,19949
lane_fixes,timed_endpoints,27170
lane_fixes,wire_length_um,1.61853e+06
lane_power,bench_cycles,20619
lane_power,bench_lane_dwords_per_cycle,1
lane_power,bench_lost_dwords,0
lane_power,bench_read_latency_cycles,7
lane_power,bench_store_dwords_per_cycle,4
lane_power,bench_sustained_end_ns,329115
lane_power,bench_sustained_start_ns,135059
lane_power,cell_area_um2,601067
lane_power,core_area_um2,891451
lane_power,die_area_um2,891451
lane_power,excepted_endpoints,0
lane_power,exceptions,1
lane_power,hold_slack_ns,0.063182
lane_power,period_ns,9.411
lane_power,power_mw,23.8976
lane_power,setup_slack_ns,0.717323
lane_power,synth_cells,19692
lane_power,timed_endpoints,27114
lane_power,wire_length_um,1.6257e+06
lane_sasorder,bench_cycles,20656
lane_sasorder,bench_lane_dwords_per_cycle,1
lane_sasorder,bench_lost_dwords,0
lane_sasorder,bench_read_latency_cycles,7
lane_sasorder,bench_store_dwords_per_cycle,4
lane_sasorder,bench_sustained_end_ns,457081
lane_sasorder,bench_sustained_start_ns,262676
lane_sasorder,cell_area_um2,609804
lane_sasorder,core_area_um2,891451
lane_sasorder,die_area_um2,891451
lane_sasorder,excepted_endpoints,0
lane_sasorder,exceptions,1
lane_sasorder,hold_slack_ns,0.11356
lane_sasorder,period_ns,9.411
lane_sasorder,power_mw,23.8754
lane_sasorder,setup_slack_ns,0.959373
lane_sasorder,synth_cells,19999
lane_sasorder,timed_endpoints,27170
lane_sasorder,wire_length_um,1.64511e+06
lane_spares,bench_cycles,20656
lane_spares,bench_lane_dwords_per_cycle,1
lane_spares,bench_lost_dwords,0
lane_spares,bench_read_latency_cycles,7
lane_spares,bench_store_dwords_per_cycle,4
lane_spares,bench_sustained_end_ns,457081
lane_spares,bench_sustained_start_ns,262676
lane_spares,cell_area_um2,610092
lane_spares,core_area_um2,891451
lane_spares,die_area_um2,891451
lane_spares,excepted_endpoints,0
lane_spares,exceptions,1
lane_spares,hold_slack_ns,0.104678
lane_spares,period_ns,9.411
lane_spares,power_mw,24.0423
lane_spares,setup_slack_ns,0.971873
lane_spares,synth_cells,19745
lane_spares,timed_endpoints,27164
lane_spares,wire_length_um,1.62482e+06
lane_store64,bench_cycles,20656
lane_store64,bench_lane_dwords_per_cycle,1
lane_store64,bench_lost_dwords,0
lane_store64,bench_read_latency_cycles,7
lane_store64,bench_store_dwords_per_cycle,4
lane_store64,bench_sustained_end_ns,457081
lane_store64,bench_sustained_start_ns,262676
lane_store64,cell_area_um2,601136
lane_store64,core_area_um2,891451
lane_store64,die_area_um2,891451
lane_store64,excepted_endpoints,0
lane_store64,exceptions,1
lane_store64,hold_slack_ns,0.071084
lane_store64,period_ns,9.411
lane_store64,power_mw,23.7846
lane_store64,setup_slack_ns,0.974772
lane_store64,synth_cells,19745
lane_store64,timed_endpoints,27164
lane_store64,wire_length_um,1.60959e+06
