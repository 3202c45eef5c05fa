name,figure,value
carme_lsa,bench_cycles,38715
carme_lsa,bench_rx_frame_words_per_kcycle,904
carme_lsa,bench_rx_lane_words_per_kcycle,937
carme_lsa,bench_rx_tokens_per_kcycle,33
carme_lsa,bench_turnaround_cycles,7
carme_lsa,bench_tx_frame_words_per_kcycle,917
carme_lsa,bench_tx_lane_words_per_kcycle,937
carme_lsa,bench_tx_tokens_per_kcycle,19
carme_lsa,cell_area_um2,592433
carme_lsa,core_area_um2,6.74492e+06
carme_lsa,die_area_um2,6.85665e+06
carme_lsa,excepted_endpoints,6384
carme_lsa,exceptions,28
carme_lsa,hold_slack_ns,0.090862
carme_lsa,max_delays_ns,101
carme_lsa,period_ns,12
carme_lsa,power_mw,133.465
carme_lsa,setup_slack_ns,1.59224
carme_lsa,synth_cells,38960
carme_lsa,timed_endpoints,44499
carme_lsa,wire_length_um,3.75661e+06
carme_lsa_eco,bench_cycles,45155
carme_lsa_eco,bench_rx_frame_words_per_kcycle,904
carme_lsa_eco,bench_rx_lane_words_per_kcycle,937
carme_lsa_eco,bench_rx_tokens_per_kcycle,33
carme_lsa_eco,bench_turnaround_cycles,7
carme_lsa_eco,bench_tx_frame_words_per_kcycle,917
carme_lsa_eco,bench_tx_lane_words_per_kcycle,937
carme_lsa_eco,bench_tx_tokens_per_kcycle,19
carme_lsa_eco,cell_area_um2,592158
carme_lsa_eco,core_area_um2,6.74492e+06
carme_lsa_eco,die_area_um2,6.85665e+06
carme_lsa_eco,excepted_endpoints,6242
carme_lsa_eco,exceptions,28
carme_lsa_eco,hold_slack_ns,0.090862
carme_lsa_eco,max_delays_ns,101
carme_lsa_eco,period_ns,12
carme_lsa_eco,power_mw,133.001
carme_lsa_eco,setup_slack_ns,1.59224
carme_lsa_eco,synth_cells,39253
carme_lsa_eco,timed_endpoints,44073
carme_lsa_eco,wire_length_um,3.77893e+06
