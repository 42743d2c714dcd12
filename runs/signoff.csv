name,figure,value
rxeq_channel,bench_channel_samples_per_cycle,2
rxeq_channel,cell_area_um2,3440.27
rxeq_channel,core_area_um2,7225.15
rxeq_channel,die_area_um2,7599.8
rxeq_channel,excepted_endpoints,4132
rxeq_channel,exceptions,8
rxeq_channel,hold_slack_ns,0.006418
rxeq_channel,max_delays_ns,1
rxeq_channel,period_ns,1
rxeq_channel,power_mw,25.9663
rxeq_channel,setup_slack_ns,0.019616
rxeq_channel,synth_cells,23160
rxeq_channel,timed_endpoints,8741
rxeq_channel,wire_length_um,131243
