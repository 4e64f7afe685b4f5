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
