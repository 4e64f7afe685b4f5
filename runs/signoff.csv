name,figure,value
ffbr_port,bench_latency_cycles,1472
ffbr_port,bench_power_from_ns,15162
ffbr_port,bench_power_to_ns,18833
ffbr_port,bench_sample_cycles,8
ffbr_port,bench_transform_cycles,80
ffbr_port,cell_area_um2,6675.86
ffbr_port,core_area_um2,13723.4
ffbr_port,die_area_um2,14245.2
ffbr_port,excepted_endpoints,282
ffbr_port,exceptions,14
ffbr_port,hold_slack_ns,0.007588
ffbr_port,max_delays_ns,17.5
ffbr_port,period_ns,0.8333
ffbr_port,power_mw,23.3934
ffbr_port,setup_slack_ns,0.014065
ffbr_port,synth_cells,39474
ffbr_port,timed_endpoints,33089
ffbr_port,wire_length_um,194782
ffbr_top,bench_latency_cycles,1472
ffbr_top,bench_power_from_ns,15162
ffbr_top,bench_power_to_ns,18833
ffbr_top,bench_sample_cycles,8
ffbr_top,bench_transform_cycles,80
ffbr_top,cell_area_um2,4145.15
ffbr_top,core_area_um2,150347
ffbr_top,die_area_um2,150997
ffbr_top,excepted_endpoints,630
ffbr_top,exceptions,17
ffbr_top,hold_slack_ns,0.012061
ffbr_top,max_delays_ns,18.1333
ffbr_top,period_ns,0.8333
ffbr_top,power_mw,304.878
ffbr_top,setup_slack_ns,0.079691
ffbr_top,synth_cells,20223
ffbr_top,timed_endpoints,27011
ffbr_top,wire_length_um,439420
