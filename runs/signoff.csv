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
pca_channel,power_mw,12.0486
pca_channel,setup_slack_ns,0
pca_channel,synth_cells,36808
pca_channel,timed_endpoints,28093
pca_channel,wire_length_um,1.74072e+06
