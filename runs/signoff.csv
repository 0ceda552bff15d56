name,figure,value
fdec,bench_pair_block_cycles,320
fdec,cell_area_um2,1.04708e+06
fdec,core_area_um2,6.81144e+06
fdec,die_area_um2,7.21049e+06
fdec,excepted_endpoints,4217
fdec,exceptions,14
fdec,hold_slack_ns,0.06126
fdec,max_delays_ns,27
fdec,period_ns,7.407
fdec,power_mw,231.242
fdec,setup_slack_ns,0.366936
fdec,synth_cells,44696
fdec,timed_endpoints,83065
fdec,wire_length_um,2.98222e+06
fdec_lane,bench_pair_block_cycles,320
fdec_lane,cell_area_um2,311003
fdec_lane,core_area_um2,1.14048e+06
fdec_lane,die_area_um2,1.15877e+06
fdec_lane,excepted_endpoints,0
fdec_lane,exceptions,2
fdec_lane,hold_slack_ns,0.076264
fdec_lane,period_ns,7.407
fdec_lane,power_mw,32.0427
fdec_lane,setup_slack_ns,0.242894
fdec_lane,synth_cells,19592
fdec_lane,timed_endpoints,17640
fdec_lane,wire_length_um,956991
