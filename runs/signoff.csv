name,figure,value
pca_channel,cell_area_um2,654358
pca_channel,core_area_um2,1.547e+06
pca_channel,die_area_um2,1.60524e+06
pca_channel,hold_slack_ns,0.096271
pca_channel,period_ns,7.692
pca_channel,power_mw,12.4161
pca_channel,setup_slack_ns,0
pca_channel,wire_length_um,1.78098e+06
