name,figure,value
duddon_ldu,aspect_width_to_height,2.7472
duddon_ldu,bench_cycles,2882
duddon_ldu,bench_rx_slots_per_66,64
duddon_ldu,bench_token_to_swap_cycles,3
duddon_ldu,bench_tx_slots_per_66,64
duddon_ldu,cell_area_um2,7302.03
duddon_ldu,core_area_um2,198090
duddon_ldu,die_area_um2,200271
duddon_ldu,excepted_endpoints,1768
duddon_ldu,exceptions,25
duddon_ldu,hold_slack_ns,0.008845
duddon_ldu,max_delays_ns,16
duddon_ldu,period_ns,1
duddon_ldu,power_mw,525.071
duddon_ldu,setup_slack_ns,0.005653
duddon_ldu,synth_cells,24500
duddon_ldu,timed_endpoints,106664
duddon_ldu,wire_length_um,519208
ldu_link,aspect_height_to_width,2.47312
ldu_link,bench_cycles,4449
ldu_link,bench_lane_to_bank_cycles,7
ldu_link,bench_rx_slots_per_66,64
ldu_link,bench_tx_slots_per_66,64
ldu_link,cell_area_um2,4485.42
ldu_link,core_area_um2,15369.4
ldu_link,die_area_um2,15967.5
ldu_link,excepted_endpoints,516
ldu_link,exceptions,15
ldu_link,hold_slack_ns,0.005069
ldu_link,max_delays_ns,1
ldu_link,period_ns,1
ldu_link,power_mw,62.345
ldu_link,setup_slack_ns,0.048752
ldu_link,synth_cells,24015
ldu_link,timed_endpoints,49311
ldu_link,wire_length_um,337730
