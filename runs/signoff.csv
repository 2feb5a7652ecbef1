name,figure,value
limpkin,bench_frame_cycles,4
limpkin,bench_latency_max_cycles,320
limpkin,bench_latency_min_cycles,320
limpkin,bench_swap_channels,16
limpkin,bench_traffic_from_ns,5704
limpkin,bench_traffic_to_ns,7062
limpkin,cell_area_um2,15971
limpkin,core_area_um2,30994.5
limpkin,die_area_um2,31951.7
limpkin,excepted_endpoints,1204
limpkin,exceptions,14
limpkin,hold_slack_ns,0.008047
limpkin,logic_power_mw,28.2155
limpkin,max_delays_ns,7.8889
limpkin,period_ns,0.8889
limpkin,power_mw,90.4644
limpkin,setup_slack_ns,0.041252
limpkin,synth_cells,83061
limpkin,timed_endpoints,92276
limpkin,wire_length_um,581106
limpkin_base,bench_frame_cycles,4
limpkin_base,bench_latency_max_cycles,320
limpkin_base,bench_latency_min_cycles,320
limpkin_base,bench_swap_channels,16
limpkin_base,bench_traffic_from_ns,5704
limpkin_base,bench_traffic_to_ns,7062
limpkin_base,cell_area_um2,15508.9
limpkin_base,core_area_um2,30994.5
limpkin_base,die_area_um2,31951.7
limpkin_base,excepted_endpoints,1204
limpkin_base,exceptions,14
limpkin_base,hold_slack_ns,0.005814
limpkin_base,logic_power_mw,28.091
limpkin_base,max_delays_ns,7.8889
limpkin_base,period_ns,0.8889
limpkin_base,power_mw,90.3399
limpkin_base,setup_slack_ns,0.04128
limpkin_base,synth_cells,80896
limpkin_base,timed_endpoints,89850
limpkin_base,wire_length_um,556416
limpkin_compact,bench_frame_cycles,4
limpkin_compact,bench_latency_max_cycles,320
limpkin_compact,bench_latency_min_cycles,320
limpkin_compact,bench_swap_channels,16
limpkin_compact,bench_traffic_from_ns,5704
limpkin_compact,bench_traffic_to_ns,7062
limpkin_compact,cell_area_um2,16009.7
limpkin_compact,core_area_um2,30994.5
limpkin_compact,die_area_um2,31951.7
limpkin_compact,excepted_endpoints,1204
limpkin_compact,exceptions,14
limpkin_compact,hold_slack_ns,0.007462
limpkin_compact,max_delays_ns,7.8889
limpkin_compact,period_ns,0.8889
limpkin_compact,power_mw,99.8671
limpkin_compact,setup_slack_ns,0.048064
limpkin_compact,synth_cells,89020
limpkin_compact,timed_endpoints,89438
limpkin_compact,wire_length_um,585729
limpkin_eco1,bench_frame_cycles,4
limpkin_eco1,bench_latency_max_cycles,320
limpkin_eco1,bench_latency_min_cycles,320
limpkin_eco1,bench_swap_channels,16
limpkin_eco1,bench_traffic_from_ns,5704
limpkin_eco1,bench_traffic_to_ns,7062
limpkin_eco1,cell_area_um2,16204.3
limpkin_eco1,core_area_um2,39381.7
limpkin_eco1,die_area_um2,40544.9
limpkin_eco1,excepted_endpoints,1204
limpkin_eco1,exceptions,14
limpkin_eco1,hold_slack_ns,0.012085
limpkin_eco1,max_delays_ns,7.8889
limpkin_eco1,period_ns,0.8889
limpkin_eco1,power_mw,100.194
limpkin_eco1,setup_slack_ns,0.043071
limpkin_eco1,synth_cells,89020
limpkin_eco1,timed_endpoints,89438
limpkin_eco1,wire_length_um,682454
limpkin_eco2,bench_frame_cycles,4
limpkin_eco2,bench_latency_max_cycles,320
limpkin_eco2,bench_latency_min_cycles,320
limpkin_eco2,bench_swap_channels,16
limpkin_eco2,bench_traffic_from_ns,5704
limpkin_eco2,bench_traffic_to_ns,7062
limpkin_eco2,cell_area_um2,15508.9
limpkin_eco2,core_area_um2,30994.5
limpkin_eco2,die_area_um2,31951.7
limpkin_eco2,excepted_endpoints,1204
limpkin_eco2,exceptions,14
limpkin_eco2,hold_slack_ns,0.00514
limpkin_eco2,logic_power_mw,28.0941
limpkin_eco2,max_delays_ns,7.8889
limpkin_eco2,period_ns,0.8889
limpkin_eco2,power_mw,90.343
limpkin_eco2,setup_slack_ns,0.04128
limpkin_eco2,synth_cells,80913
limpkin_eco2,timed_endpoints,89852
limpkin_eco2,wire_length_um,556658
limpkin_gated,bench_frame_cycles,4
limpkin_gated,bench_latency_max_cycles,320
limpkin_gated,bench_latency_min_cycles,320
limpkin_gated,bench_swap_channels,16
limpkin_gated,bench_traffic_from_ns,5704
limpkin_gated,bench_traffic_to_ns,7062
limpkin_gated,cell_area_um2,15312.1
limpkin_gated,core_area_um2,30994.5
limpkin_gated,die_area_um2,31951.7
limpkin_gated,excepted_endpoints,1204
limpkin_gated,exceptions,14
limpkin_gated,hold_slack_ns,0.009561
limpkin_gated,logic_power_mw,26.9371
limpkin_gated,max_delays_ns,7.8889
limpkin_gated,period_ns,0.8889
limpkin_gated,power_mw,89.186
limpkin_gated,setup_slack_ns,0.047197
limpkin_gated,synth_cells,80896
limpkin_gated,timed_endpoints,89850
limpkin_gated,wire_length_um,552653
