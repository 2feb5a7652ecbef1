name,figure,value
limpkin,bench_frame_cycles,4
limpkin,bench_latency_max_cycles,320
limpkin,bench_latency_min_cycles,320
limpkin,bench_swap_channels,16
limpkin,bench_traffic_from_ns,5704
limpkin,bench_traffic_to_ns,7062
limpkin,cell_area_um2,15637.2
limpkin,core_area_um2,39381.7
limpkin,die_area_um2,40544.9
limpkin,excepted_endpoints,1204
limpkin,exceptions,14
limpkin,hold_slack_ns,0.012017
limpkin,max_delays_ns,7.8889
limpkin,period_ns,0.8889
limpkin,power_mw,99.4638
limpkin,setup_slack_ns,0.043071
limpkin,synth_cells,86034
limpkin,timed_endpoints,88686
limpkin,wire_length_um,615661
