name,figure,value
fdec,bench_pair_block_cycles,320
fdec,cell_area_um2,990869
fdec,core_area_um2,6.81144e+06
fdec,die_area_um2,7.21049e+06
fdec,excepted_endpoints,4504
fdec,exceptions,14
fdec,hold_slack_ns,0.061487
fdec,max_delays_ns,33
fdec,period_ns,6.666
fdec,power_mw,161.71
fdec,setup_slack_ns,0.13648
fdec,synth_cells,46305
fdec,timed_endpoints,84148
fdec,wire_length_um,2.9345e+06
fdec_compact,bench_pair_block_cycles,320
fdec_compact,cell_area_um2,979981
fdec_compact,core_area_um2,5.65299e+06
fdec_compact,die_area_um2,6.01658e+06
fdec_compact,excepted_endpoints,4520
fdec_compact,exceptions,14
fdec_compact,hold_slack_ns,0.066414
fdec_compact,max_delays_ns,33
fdec_compact,period_ns,6.666
fdec_compact,power_mw,160.626
fdec_compact,setup_slack_ns,0.086344
fdec_compact,synth_cells,46305
fdec_compact,timed_endpoints,84168
fdec_compact,wire_length_um,2.785e+06
fdec_eco,bench_pair_block_cycles,320
fdec_eco,cell_area_um2,977406
fdec_eco,core_area_um2,6.81144e+06
fdec_eco,die_area_um2,7.21049e+06
fdec_eco,excepted_endpoints,4472
fdec_eco,exceptions,14
fdec_eco,hold_slack_ns,0.060524
fdec_eco,max_delays_ns,27
fdec_eco,period_ns,7.407
fdec_eco,power_mw,149.776
fdec_eco,setup_slack_ns,0.133115
fdec_eco,synth_cells,44969
fdec_eco,timed_endpoints,83880
fdec_eco,wire_length_um,2.92763e+06
fdec_lane,bench_pair_block_cycles,320
fdec_lane,cell_area_um2,297371
fdec_lane,core_area_um2,1.14048e+06
fdec_lane,die_area_um2,1.15877e+06
fdec_lane,excepted_endpoints,0
fdec_lane,exceptions,2
fdec_lane,hold_slack_ns,0.123871
fdec_lane,period_ns,6.666
fdec_lane,power_mw,19.9531
fdec_lane,setup_slack_ns,0.189469
fdec_lane,synth_cells,18727
fdec_lane,timed_endpoints,20176
fdec_lane,wire_length_um,986795
fdec_lane_compact,bench_pair_block_cycles,320
fdec_lane_compact,cell_area_um2,297523
fdec_lane_compact,core_area_um2,930787
fdec_lane_compact,die_area_um2,947316
fdec_lane_compact,excepted_endpoints,0
fdec_lane_compact,exceptions,2
fdec_lane_compact,hold_slack_ns,0.110795
fdec_lane_compact,period_ns,6.666
fdec_lane_compact,power_mw,19.9253
fdec_lane_compact,setup_slack_ns,0.273738
fdec_lane_compact,synth_cells,18727
fdec_lane_compact,timed_endpoints,20176
fdec_lane_compact,wire_length_um,981612
