name,figure,value
pca_channel,bench_pulse_interval_cycles,320
pca_channel,bench_result_latency_cycles,88
pca_channel,cell_area_um2,650996
pca_channel,core_area_um2,1.547e+06
pca_channel,die_area_um2,1.60524e+06
pca_channel,excepted_endpoints,152
pca_channel,exceptions,10
pca_channel,hold_slack_ns,0.084342
pca_channel,max_delays_ns,10.692
pca_channel,period_ns,7.692
pca_channel,power_mw,12.4386
pca_channel,setup_slack_ns,0
pca_channel,synth_cells,36808
pca_channel,timed_endpoints,28093
pca_channel,wire_length_um,1.74072e+06
pca_top,bench_pulse_interval_cycles,320
pca_top,bench_result_latency_cycles,88
pca_top,cell_area_um2,602000
pca_top,core_area_um2,8.45111e+06
pca_top,die_area_um2,8.77872e+06
pca_top,excepted_endpoints,80
pca_top,exceptions,6
pca_top,hold_slack_ns,0.066649
pca_top,max_delays_ns,6
pca_top,period_ns,7.692
pca_top,power_mw,63.2447
pca_top,setup_slack_ns,0
pca_top,synth_cells,32139
pca_top,timed_endpoints,25876
pca_top,wire_length_um,2.44304e+06
