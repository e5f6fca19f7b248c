name,figure,value
ldu_link,bench_cycles,4449
ldu_link,bench_lane_to_bank_cycles,7
ldu_link,bench_rx_slots_per_66,64
ldu_link,bench_tx_slots_per_66,64
ldu_link,cell_area_um2,4699.5
ldu_link,core_area_um2,15200.5
ldu_link,die_area_um2,15794
ldu_link,excepted_endpoints,516
ldu_link,exceptions,15
ldu_link,hold_slack_ns,0.008011
ldu_link,max_delays_ns,1
ldu_link,period_ns,1
ldu_link,power_mw,62.1536
ldu_link,setup_slack_ns,0.050495
ldu_link,synth_cells,23928
ldu_link,timed_endpoints,49223
ldu_link,wire_length_um,316763
