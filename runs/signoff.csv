name,figure,value
rxeq_channel,bench_channel_samples_per_cycle,2
rxeq_channel,cell_area_um2,3442.31
rxeq_channel,core_area_um2,7225.15
rxeq_channel,die_area_um2,7599.8
rxeq_channel,excepted_endpoints,4132
rxeq_channel,exceptions,8
rxeq_channel,hold_slack_ns,0.006235
rxeq_channel,max_delays_ns,1
rxeq_channel,period_ns,1
rxeq_channel,power_mw,25.9655
rxeq_channel,setup_slack_ns,0.022503
rxeq_channel,synth_cells,23160
rxeq_channel,timed_endpoints,8741
rxeq_channel,wire_length_um,131220
rxeq_top,bench_latency_cycles,8
rxeq_top,bench_lms_pass_cycles,553
rxeq_top,bench_output_samples_per_cycle,8
rxeq_top,cell_area_um2,3594.84
rxeq_top,core_area_um2,46562
rxeq_top,die_area_um2,47123.7
rxeq_top,excepted_endpoints,5852
rxeq_top,exceptions,12
rxeq_top,hold_slack_ns,0.006652
rxeq_top,max_delays_ns,11
rxeq_top,period_ns,1
rxeq_top,power_mw,121.768
rxeq_top,setup_slack_ns,0.023072
rxeq_top,synth_cells,19997
rxeq_top,timed_endpoints,14532
rxeq_top,wire_length_um,151435
