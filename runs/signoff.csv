name,figure,value
pca_channel,bench_pulse_interval_cycles,320
pca_channel,bench_result_latency_cycles,88
pca_channel,cell_area_um2,600144
pca_channel,core_area_um2,1.46354e+06
pca_channel,die_area_um2,1.4987e+06
pca_channel,excepted_endpoints,152
pca_channel,exceptions,10
pca_channel,hold_slack_ns,0.09086
pca_channel,max_delays_ns,10.692
pca_channel,period_ns,7.692
pca_channel,power_mw,12.2079
pca_channel,setup_slack_ns,0
pca_channel,synth_cells,34525
pca_channel,timed_endpoints,24551
pca_channel,wire_length_um,1.68261e+06
pca_top,bench_pulse_interval_cycles,320
pca_top,bench_result_latency_cycles,88
pca_top,cell_area_um2,535896
pca_top,core_area_um2,7.93342e+06
pca_top,die_area_um2,8.16225e+06
pca_top,excepted_endpoints,80
pca_top,exceptions,6
pca_top,hold_slack_ns,0.065526
pca_top,max_delays_ns,6
pca_top,period_ns,7.692
pca_top,power_mw,61.636
pca_top,setup_slack_ns,0
pca_top,synth_cells,28342
pca_top,timed_endpoints,22852
pca_top,wire_length_um,2.2208e+06
