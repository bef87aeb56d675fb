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
