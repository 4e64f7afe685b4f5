name,figure,value
ffbr_port,bench_latency_cycles,1472
ffbr_port,bench_power_from_ns,15162
ffbr_port,bench_power_to_ns,18833
ffbr_port,bench_sample_cycles,8
ffbr_port,bench_transform_cycles,80
ffbr_port,cell_area_um2,6626.95
ffbr_port,core_area_um2,13723.4
ffbr_port,die_area_um2,14245.2
ffbr_port,excepted_endpoints,282
ffbr_port,exceptions,14
ffbr_port,hold_slack_ns,0.00766
ffbr_port,max_delays_ns,17.5
ffbr_port,period_ns,0.8333
ffbr_port,power_mw,23.1825
ffbr_port,setup_slack_ns,0.010267
ffbr_port,synth_cells,39134
ffbr_port,timed_endpoints,33089
ffbr_port,wire_length_um,190323
ffbr_top,bench_latency_cycles,1472
ffbr_top,bench_power_from_ns,15162
ffbr_top,bench_power_to_ns,18833
ffbr_top,bench_sample_cycles,8
ffbr_top,bench_transform_cycles,80
ffbr_top,cell_area_um2,4208.2
ffbr_top,core_area_um2,150347
ffbr_top,die_area_um2,150997
ffbr_top,excepted_endpoints,630
ffbr_top,exceptions,17
ffbr_top,hold_slack_ns,0.012509
ffbr_top,max_delays_ns,18.1333
ffbr_top,period_ns,0.8333
ffbr_top,power_mw,303.37
ffbr_top,setup_slack_ns,0.091525
ffbr_top,synth_cells,20223
ffbr_top,timed_endpoints,27011
ffbr_top,wire_length_um,440737
