name,figure,value
rfdac,array_rate_gsps,2.1254
rfdac,bench_array_samples_per_cycle,2
rfdac,bench_clip_rate,0.1649
rfdac,bench_latency_cycles,17
rfdac,bench_stream_end_ns,77603.6
rfdac,bench_stream_start_ns,75705.6
rfdac,cell_area_um2,6578.25
rfdac,core_area_um2,28868.9
rfdac,die_area_um2,29628.4
rfdac,excepted_endpoints,1744
rfdac,exceptions,12
rfdac,hold_slack_ns,0.002357
rfdac,latency_spread_cycles,0
rfdac,max_delays_ns,0.941
rfdac,multicycles,-1
rfdac,period_ns,0.941
rfdac,power_mw,88.4697
rfdac,setup_slack_ns,0.002996
rfdac,synth_cells,39296
rfdac,timed_endpoints,32132
rfdac,wire_length_um,333737
rfdac_compact,array_rate_gsps,2.1254
rfdac_compact,bench_array_samples_per_cycle,2
rfdac_compact,bench_clip_rate,0.1799
rfdac_compact,bench_latency_cycles,17
rfdac_compact,bench_stream_end_ns,77004.2
rfdac_compact,bench_stream_start_ns,75106.2
rfdac_compact,cell_area_um2,6527.47
rfdac_compact,core_area_um2,22735.5
rfdac_compact,die_area_um2,23410.1
rfdac_compact,excepted_endpoints,1744
rfdac_compact,exceptions,12
rfdac_compact,hold_slack_ns,0.002491
rfdac_compact,latency_spread_cycles,0
rfdac_compact,max_delays_ns,0.941
rfdac_compact,multicycles,-1
rfdac_compact,period_ns,0.941
rfdac_compact,power_mw,88.0145
rfdac_compact,setup_slack_ns,0.002483
rfdac_compact,synth_cells,39215
rfdac_compact,timed_endpoints,32132
rfdac_compact,wire_length_um,314877
rfdac_eco1,array_rate_gsps,2.1254
rfdac_eco1,bench_array_samples_per_cycle,2
rfdac_eco1,bench_clip_rate,0.1799
rfdac_eco1,bench_latency_cycles,17
rfdac_eco1,bench_stream_end_ns,77004.2
rfdac_eco1,bench_stream_start_ns,75106.2
rfdac_eco1,cell_area_um2,6581.98
rfdac_eco1,core_area_um2,28868.9
rfdac_eco1,die_area_um2,29628.4
rfdac_eco1,excepted_endpoints,1744
rfdac_eco1,exceptions,12
rfdac_eco1,hold_slack_ns,0.002357
rfdac_eco1,latency_spread_cycles,0
rfdac_eco1,max_delays_ns,0.941
rfdac_eco1,multicycles,-1
rfdac_eco1,period_ns,0.941
rfdac_eco1,power_mw,88.5401
rfdac_eco1,setup_slack_ns,0.002996
rfdac_eco1,synth_cells,39215
rfdac_eco1,timed_endpoints,32132
rfdac_eco1,wire_length_um,338474
rfdac_eco2,array_rate_gsps,2.1254
rfdac_eco2,bench_array_samples_per_cycle,2
rfdac_eco2,bench_clip_rate,0.1799
rfdac_eco2,bench_latency_cycles,17
rfdac_eco2,bench_stream_end_ns,77004.2
rfdac_eco2,bench_stream_start_ns,75106.2
rfdac_eco2,cell_area_um2,6558.68
rfdac_eco2,core_area_um2,28868.9
rfdac_eco2,die_area_um2,29628.4
rfdac_eco2,excepted_endpoints,1744
rfdac_eco2,exceptions,12
rfdac_eco2,hold_slack_ns,0.002357
rfdac_eco2,latency_spread_cycles,0
rfdac_eco2,max_delays_ns,0.941
rfdac_eco2,multicycles,-1
rfdac_eco2,period_ns,0.941
rfdac_eco2,power_mw,88.1296
rfdac_eco2,setup_slack_ns,0.002996
rfdac_eco2,synth_cells,39215
rfdac_eco2,timed_endpoints,32132
rfdac_eco2,wire_length_um,338884
rfdac_eco3,array_rate_gsps,2.1254
rfdac_eco3,bench_array_samples_per_cycle,2
rfdac_eco3,bench_clip_rate,0.1799
rfdac_eco3,bench_latency_cycles,17
rfdac_eco3,bench_stream_end_ns,64614.1
rfdac_eco3,bench_stream_start_ns,62716.1
rfdac_eco3,cell_area_um2,6590.38
rfdac_eco3,core_area_um2,28868.9
rfdac_eco3,die_area_um2,29628.4
rfdac_eco3,excepted_endpoints,1744
rfdac_eco3,exceptions,12
rfdac_eco3,hold_slack_ns,0.002357
rfdac_eco3,latency_spread_cycles,0
rfdac_eco3,max_delays_ns,0.941
rfdac_eco3,multicycles,-1
rfdac_eco3,period_ns,0.941
rfdac_eco3,power_mw,88.5716
rfdac_eco3,setup_slack_ns,0.002996
rfdac_eco3,synth_cells,39829
rfdac_eco3,timed_endpoints,32132
rfdac_eco3,wire_length_um,340411
rfdac_eco3_compact,array_rate_gsps,2.1254
rfdac_eco3_compact,bench_array_samples_per_cycle,2
rfdac_eco3_compact,bench_clip_rate,0.1799
rfdac_eco3_compact,bench_latency_cycles,17
rfdac_eco3_compact,bench_stream_end_ns,64614.1
rfdac_eco3_compact,bench_stream_start_ns,62716.1
rfdac_eco3_compact,cell_area_um2,6531.99
rfdac_eco3_compact,core_area_um2,22735.5
rfdac_eco3_compact,die_area_um2,23410.1
rfdac_eco3_compact,excepted_endpoints,1744
rfdac_eco3_compact,exceptions,12
rfdac_eco3_compact,hold_slack_ns,0.002491
rfdac_eco3_compact,latency_spread_cycles,0
rfdac_eco3_compact,max_delays_ns,0.941
rfdac_eco3_compact,multicycles,-1
rfdac_eco3_compact,period_ns,0.941
rfdac_eco3_compact,power_mw,88.0775
rfdac_eco3_compact,setup_slack_ns,0.002483
rfdac_eco3_compact,synth_cells,39829
rfdac_eco3_compact,timed_endpoints,32132
rfdac_eco3_compact,wire_length_um,319494
rfdac_eco3_eco2,array_rate_gsps,2.1254
rfdac_eco3_eco2,bench_array_samples_per_cycle,2
rfdac_eco3_eco2,bench_clip_rate,0.1799
rfdac_eco3_eco2,bench_latency_cycles,17
rfdac_eco3_eco2,bench_stream_end_ns,64614.1
rfdac_eco3_eco2,bench_stream_start_ns,62716.1
rfdac_eco3_eco2,cell_area_um2,6567.74
rfdac_eco3_eco2,core_area_um2,28868.9
rfdac_eco3_eco2,die_area_um2,29628.4
rfdac_eco3_eco2,excepted_endpoints,1744
rfdac_eco3_eco2,exceptions,12
rfdac_eco3_eco2,hold_slack_ns,0.002357
rfdac_eco3_eco2,latency_spread_cycles,0
rfdac_eco3_eco2,max_delays_ns,0.941
rfdac_eco3_eco2,multicycles,-1
rfdac_eco3_eco2,period_ns,0.941
rfdac_eco3_eco2,power_mw,88.1743
rfdac_eco3_eco2,setup_slack_ns,0.002996
rfdac_eco3_eco2,synth_cells,39829
rfdac_eco3_eco2,timed_endpoints,32132
rfdac_eco3_eco2,wire_length_um,340457
rfdac_eco3_fast,array_rate_gsps,2.40096
rfdac_eco3_fast,bench_array_samples_per_cycle,2
rfdac_eco3_fast,bench_clip_rate,0.1804
rfdac_eco3_fast,bench_latency_cycles,17
rfdac_eco3_fast,bench_stream_end_ns,64396.2
rfdac_eco3_fast,bench_stream_start_ns,62716
rfdac_eco3_fast,cell_area_um2,6616.86
rfdac_eco3_fast,core_area_um2,28868.9
rfdac_eco3_fast,die_area_um2,29628.4
rfdac_eco3_fast,excepted_endpoints,1744
rfdac_eco3_fast,exceptions,12
rfdac_eco3_fast,hold_slack_ns,0.002171
rfdac_eco3_fast,latency_spread_cycles,0
rfdac_eco3_fast,max_delays_ns,0.833
rfdac_eco3_fast,multicycles,-1
rfdac_eco3_fast,period_ns,0.833
rfdac_eco3_fast,power_mw,99.6301
rfdac_eco3_fast,setup_slack_ns,0.002358
rfdac_eco3_fast,synth_cells,40070
rfdac_eco3_fast,timed_endpoints,32132
rfdac_eco3_fast,wire_length_um,332780
rfdac_eco3_regfile,array_rate_gsps,2.1254
rfdac_eco3_regfile,bench_array_samples_per_cycle,2
rfdac_eco3_regfile,bench_clip_rate,0.1799
rfdac_eco3_regfile,bench_latency_cycles,17
rfdac_eco3_regfile,bench_stream_end_ns,64614.1
rfdac_eco3_regfile,bench_stream_start_ns,62716.1
rfdac_eco3_regfile,cell_area_um2,6532.83
rfdac_eco3_regfile,core_area_um2,24413.2
rfdac_eco3_regfile,die_area_um2,25112.1
rfdac_eco3_regfile,excepted_endpoints,1744
rfdac_eco3_regfile,exceptions,12
rfdac_eco3_regfile,hold_slack_ns,0.003011
rfdac_eco3_regfile,latency_spread_cycles,0
rfdac_eco3_regfile,max_delays_ns,0.941
rfdac_eco3_regfile,multicycles,-1
rfdac_eco3_regfile,period_ns,0.941
rfdac_eco3_regfile,power_mw,123.436
rfdac_eco3_regfile,setup_slack_ns,0.002979
rfdac_eco3_regfile,synth_cells,37692
rfdac_eco3_regfile,timed_endpoints,34596
rfdac_eco3_regfile,wire_length_um,322694
rfdac_fast,array_rate_gsps,2.40096
rfdac_fast,bench_array_samples_per_cycle,2
rfdac_fast,bench_clip_rate,0.1802
rfdac_fast,bench_latency_cycles,17
rfdac_fast,bench_stream_end_ns,76786.2
rfdac_fast,bench_stream_start_ns,75106.1
rfdac_fast,cell_area_um2,6611.13
rfdac_fast,core_area_um2,28868.9
rfdac_fast,die_area_um2,29628.4
rfdac_fast,excepted_endpoints,1744
rfdac_fast,exceptions,12
rfdac_fast,hold_slack_ns,0.002171
rfdac_fast,latency_spread_cycles,0
rfdac_fast,max_delays_ns,0.833
rfdac_fast,multicycles,-1
rfdac_fast,period_ns,0.833
rfdac_fast,power_mw,99.5407
rfdac_fast,setup_slack_ns,0.002358
rfdac_fast,synth_cells,39483
rfdac_fast,timed_endpoints,32132
rfdac_fast,wire_length_um,327465
rfdac_regfile,array_rate_gsps,2.1254
rfdac_regfile,bench_array_samples_per_cycle,2
rfdac_regfile,bench_clip_rate,0.1799
rfdac_regfile,bench_latency_cycles,17
rfdac_regfile,bench_stream_end_ns,77004.2
rfdac_regfile,bench_stream_start_ns,75106.2
rfdac_regfile,cell_area_um2,6523.31
rfdac_regfile,core_area_um2,24413.2
rfdac_regfile,die_area_um2,25112.1
rfdac_regfile,excepted_endpoints,1744
rfdac_regfile,exceptions,12
rfdac_regfile,hold_slack_ns,0.003011
rfdac_regfile,latency_spread_cycles,0
rfdac_regfile,max_delays_ns,0.941
rfdac_regfile,multicycles,-1
rfdac_regfile,period_ns,0.941
rfdac_regfile,power_mw,123.344
rfdac_regfile,setup_slack_ns,0.002979
rfdac_regfile,synth_cells,37708
rfdac_regfile,timed_endpoints,34596
rfdac_regfile,wire_length_um,317712
