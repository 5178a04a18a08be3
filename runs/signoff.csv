name,figure,value
pca_channel,bench_pulse_interval_cycles,320
pca_channel,bench_result_latency_cycles,88
pca_channel,cell_area_um2,829253
pca_channel,core_area_um2,1.47661e+06
pca_channel,die_area_um2,1.51192e+06
pca_channel,excepted_endpoints,102
pca_channel,exceptions,10
pca_channel,hold_slack_ns,0.101497
pca_channel,max_delays_ns,10.692
pca_channel,period_ns,7.692
pca_channel,power_mw,16.1414
pca_channel,setup_slack_ns,0
pca_channel,synth_cells,48637
pca_channel,timed_endpoints,32235
pca_channel,wire_length_um,2.29648e+06
pca_channel_eco,bench_pulse_interval_cycles,320
pca_channel_eco,bench_result_latency_cycles,88
pca_channel_eco,cell_area_um2,605941
pca_channel_eco,core_area_um2,1.47661e+06
pca_channel_eco,die_area_um2,1.51192e+06
pca_channel_eco,excepted_endpoints,152
pca_channel_eco,exceptions,10
pca_channel_eco,hold_slack_ns,0.093461
pca_channel_eco,max_delays_ns,10.692
pca_channel_eco,period_ns,7.692
pca_channel_eco,power_mw,12.7256
pca_channel_eco,setup_slack_ns,0
pca_channel_eco,synth_cells,34552
pca_channel_eco,timed_endpoints,24627
pca_channel_eco,wire_length_um,1.69957e+06
pca_top,bench_pulse_interval_cycles,320
pca_top,bench_result_latency_cycles,88
pca_top,cell_area_um2,540786
pca_top,core_area_um2,7.99469e+06
pca_top,die_area_um2,8.22446e+06
pca_top,excepted_endpoints,54
pca_top,exceptions,6
pca_top,hold_slack_ns,0.062202
pca_top,max_delays_ns,6
pca_top,period_ns,7.692
pca_top,power_mw,77.9699
pca_top,setup_slack_ns,0
pca_top,synth_cells,28382
pca_top,timed_endpoints,22898
pca_top,wire_length_um,2.27118e+06
pca_top_eco,bench_pulse_interval_cycles,320
pca_top_eco,bench_result_latency_cycles,88
pca_top_eco,cell_area_um2,551362
pca_top_eco,core_area_um2,7.99469e+06
pca_top_eco,die_area_um2,8.22446e+06
pca_top_eco,excepted_endpoints,80
pca_top_eco,exceptions,6
pca_top_eco,hold_slack_ns,0.03603
pca_top_eco,max_delays_ns,6
pca_top_eco,period_ns,7.692
pca_top_eco,power_mw,64.5902
pca_top_eco,setup_slack_ns,0
pca_top_eco,synth_cells,28340
pca_top_eco,timed_endpoints,22924
pca_top_eco,wire_length_um,2.30936e+06
