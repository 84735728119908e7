name,figure,value
yambol_rx,bench_cycles,176071
yambol_rx,bench_retrain_end_ns,388607
yambol_rx,bench_retrain_start_ns,373651
yambol_rx,bench_slots_per_kcycle,1000
yambol_rx,cell_area_um2,681763
yambol_rx,core_area_um2,2.00777e+06
yambol_rx,die_area_um2,5.05425e+06
yambol_rx,excepted_endpoints,1303
yambol_rx,exceptions,31
yambol_rx,hold_slack_ns,0.032126
yambol_rx,max_delays_ns,7
yambol_rx,period_ns,7.142
yambol_rx,power_mw,66.949
yambol_rx,setup_slack_ns,0.183269
yambol_rx,synth_cells,45615
yambol_rx,timed_endpoints,67520
yambol_rx,wire_length_um,2.11138e+06
yambol_rx_eco1,bench_cycles,176071
yambol_rx_eco1,bench_retrain_end_ns,388607
yambol_rx_eco1,bench_retrain_start_ns,373651
yambol_rx_eco1,bench_slots_per_kcycle,1000
yambol_rx_eco1,cell_area_um2,728346
yambol_rx_eco1,core_area_um2,2.00777e+06
yambol_rx_eco1,die_area_um2,5.05425e+06
yambol_rx_eco1,excepted_endpoints,1327
yambol_rx_eco1,exceptions,33
yambol_rx_eco1,hold_slack_ns,0.036353
yambol_rx_eco1,max_delays_ns,7
yambol_rx_eco1,period_ns,7.142
yambol_rx_eco1,power_mw,79.9506
yambol_rx_eco1,setup_slack_ns,0.078279
yambol_rx_eco1,synth_cells,45715
yambol_rx_eco1,timed_endpoints,66095
yambol_rx_eco1,wire_length_um,2.16722e+06
yambol_rx_eco2,bench_cycles,176071
yambol_rx_eco2,bench_retrain_end_ns,388607
yambol_rx_eco2,bench_retrain_start_ns,373651
yambol_rx_eco2,bench_slots_per_kcycle,1000
yambol_rx_eco2,cell_area_um2,728841
yambol_rx_eco2,core_area_um2,2.00777e+06
yambol_rx_eco2,die_area_um2,5.05425e+06
yambol_rx_eco2,excepted_endpoints,1327
yambol_rx_eco2,exceptions,33
yambol_rx_eco2,hold_slack_ns,0.032719
yambol_rx_eco2,max_delays_ns,7
yambol_rx_eco2,period_ns,7.142
yambol_rx_eco2,power_mw,79.9696
yambol_rx_eco2,setup_slack_ns,0.030209
yambol_rx_eco2,synth_cells,45715
yambol_rx_eco2,timed_endpoints,66095
yambol_rx_eco2,wire_length_um,2.17871e+06
