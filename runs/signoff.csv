name,figure,value
rxeq_channel,bench_channel_samples_per_cycle,2
rxeq_channel,cell_area_um2,3441
rxeq_channel,core_area_um2,7225.15
rxeq_channel,die_area_um2,7599.8
rxeq_channel,excepted_endpoints,4132
rxeq_channel,exceptions,8
rxeq_channel,hold_slack_ns,0.006956
rxeq_channel,max_delays_ns,1
rxeq_channel,period_ns,1
rxeq_channel,power_mw,25.9623
rxeq_channel,setup_slack_ns,0.021156
rxeq_channel,synth_cells,23160
rxeq_channel,timed_endpoints,8741
rxeq_channel,wire_length_um,130933
rxeq_top,bench_latency_cycles,8
rxeq_top,bench_lms_pass_cycles,553
rxeq_top,bench_output_samples_per_cycle,8
rxeq_top,cell_area_um2,3537.9
rxeq_top,core_area_um2,46562
rxeq_top,die_area_um2,47123.7
rxeq_top,excepted_endpoints,5846
rxeq_top,exceptions,12
rxeq_top,hold_slack_ns,0.005773
rxeq_top,max_delays_ns,11
rxeq_top,period_ns,1
rxeq_top,power_mw,121.682
rxeq_top,setup_slack_ns,0.018597
rxeq_top,synth_cells,19929
rxeq_top,timed_endpoints,14532
rxeq_top,wire_length_um,150666
