name,figure,value
rmap_target,bench_ack_latency_cycles,4
rmap_target,bench_rx_port_words_per_kcycle,982
rmap_target,bench_tx_port_words_per_kcycle,985
rmap_target,cell_area_um2,945474
rmap_target,core_area_um2,6.23473e+06
rmap_target,die_area_um2,6.36952e+06
rmap_target,die_aspect_ratio,1.49841
rmap_target,excepted_endpoints,328
rmap_target,exceptions,15
rmap_target,hold_slack_ns,0.057898
rmap_target,max_delays_ns,13.333
rmap_target,period_ns,13.333
rmap_target,power_mw,171.789
rmap_target,setup_slack_ns,0.208265
rmap_target,synth_cells,77513
rmap_target,timed_endpoints,61423
rmap_target,wire_length_um,6.66254e+06
rmap_target_eco,bench_ack_latency_cycles,4
rmap_target_eco,bench_rx_port_words_per_kcycle,982
rmap_target_eco,bench_tx_port_words_per_kcycle,989
rmap_target_eco,cell_area_um2,946211
rmap_target_eco,core_area_um2,6.23473e+06
rmap_target_eco,die_area_um2,6.36952e+06
rmap_target_eco,die_aspect_ratio,1.49841
rmap_target_eco,eco_cells,77
rmap_target_eco,excepted_endpoints,328
rmap_target_eco,exceptions,15
rmap_target_eco,hold_slack_ns,0.057898
rmap_target_eco,max_delays_ns,13.333
rmap_target_eco,period_ns,13.333
rmap_target_eco,power_mw,171.694
rmap_target_eco,setup_slack_ns,0.208274
rmap_target_eco,synth_cells,76792
rmap_target_eco,timed_endpoints,61433
rmap_target_eco,wire_length_um,6.675e+06
