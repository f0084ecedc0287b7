name,figure,value
chamois-func,bench_flush_interval_cycles,16384
chamois-func,bench_latency_cycles,5
chamois-func,bench_sample_interval_cycles,32
chamois-func,bench_shift_end_ns,26034.1
chamois-func,bench_shift_start_ns,20034.1
chamois-func,bench_update_interval_cycles,1024
chamois-func,cell_area_um2,2768.17
chamois-func,core_area_um2,249634
chamois-func,die_area_um2,251929
chamois-func,excepted_endpoints,7875
chamois-func,exceptions,41
chamois-func,hold_slack_ns,0.005679
chamois-func,max_delays_ns,14.1552
chamois-func,multicycles,3
chamois-func,period_ns,1.0172
chamois-func,power_mw,623.071
chamois-func,setup_slack_ns,0
chamois-func,synth_cells,11908
chamois-func,timed_endpoints,28401
chamois-func,wire_length_um,298185
chamois_chain-func,bench_flush_interval_cycles,16384
chamois_chain-func,bench_latency_cycles,5
chamois_chain-func,bench_sample_interval_cycles,32
chamois_chain-func,bench_shift_end_ns,26034.1
chamois_chain-func,bench_shift_start_ns,20034.1
chamois_chain-func,bench_update_interval_cycles,1024
chamois_chain-func,cell_area_um2,11885.5
chamois_chain-func,core_area_um2,26934.5
chamois_chain-func,die_area_um2,27842.8
chamois_chain-func,excepted_endpoints,0
chamois_chain-func,exceptions,2
chamois_chain-func,hold_slack_ns,0.00608
chamois_chain-func,period_ns,1.0172
chamois_chain-func,power_mw,76.6363
chamois_chain-func,setup_slack_ns,0.010098
chamois_chain-func,synth_cells,76437
chamois_chain-func,timed_endpoints,94953
chamois_chain-func,wire_length_um,453636
