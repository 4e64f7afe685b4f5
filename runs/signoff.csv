name,figure,value
ffbr_port,bench_latency_cycles,1472
ffbr_port,bench_power_from_ns,15162
ffbr_port,bench_power_to_ns,18833
ffbr_port,bench_sample_cycles,8
ffbr_port,bench_transform_cycles,80
ffbr_port,cell_area_um2,6531.4
ffbr_port,core_area_um2,13723.4
ffbr_port,die_area_um2,14245.2
ffbr_port,excepted_endpoints,282
ffbr_port,exceptions,14
ffbr_port,hold_slack_ns,0.00878
ffbr_port,max_delays_ns,17.5
ffbr_port,period_ns,0.8333
ffbr_port,power_mw,27.7693
ffbr_port,setup_slack_ns,0.016727
ffbr_port,synth_cells,38803
ffbr_port,timed_endpoints,32701
ffbr_port,wire_length_um,187277
ffbr_top,bench_latency_cycles,1472
ffbr_top,bench_power_from_ns,15162
ffbr_top,bench_power_to_ns,18833
ffbr_top,bench_sample_cycles,8
ffbr_top,bench_transform_cycles,80
ffbr_top,cell_area_um2,4167.87
ffbr_top,core_area_um2,25871.3
ffbr_top,die_area_um2,148394
ffbr_top,excepted_endpoints,610
ffbr_top,exceptions,16
ffbr_top,hold_slack_ns,0.009079
ffbr_top,max_delays_ns,17.5
ffbr_top,period_ns,0.8333
ffbr_top,power_mw,340.139
ffbr_top,setup_slack_ns,0.061814
ffbr_top,synth_cells,19913
ffbr_top,timed_endpoints,27103
ffbr_top,wire_length_um,495590
