# clocks
create_clock -name core_clk -period 833.3 [get_ports core_clk]
for {set beam 0} {$beam < 8} {incr beam} {
    create_clock -name rx_clk_$beam -period 6666.7 [get_ports rx_clk_$beam]
    create_clock -name tx_clk_$beam -period 6666.7 [get_ports tx_clk_$beam]
}
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 200.0 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 10.0 [all_clocks]

# test pins
# scan_en and test_mode are static in functional use, so they are held at 0; the shift mode holds them at 1.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ffbr_top_common.sdc]

# converter links
# each beam's rx and tx buses are timed at the pins against their own link clock, which the partition receives
# straight from the pin
for {set beam 0} {$beam < 8} {incr beam} {
    set_input_delay -clock rx_clk_$beam -max 3000.0 [get_ports "rx_valid_$beam rx_data_$beam*"]
    set_input_delay -clock rx_clk_$beam -min 0.0 [get_ports "rx_valid_$beam rx_data_$beam*"]
    set_output_delay -clock tx_clk_$beam -max 3000.0 [get_ports "tx_valid_$beam tx_data_$beam*"]
    set_output_delay -clock tx_clk_$beam -min 0.0 [get_ports "tx_valid_$beam tx_data_$beam*"]
}

# crossings
# the map and register writes cross from the ring node to the switch, and status returns, through two-flop
# synchronizers with a qualified data word; each crossing is bounded by one core period so that the data reaches
# the capture side no later than the request that qualifies it. Hold has no meaning between unrelated edges.
foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
    set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# scan ports
# the chains never shift in this mode: scan_en holds every chain end at 0, at the top and inside each partition,
# whose timing view is written with scan_en free so that the shift mode can time its chain ends. Their paths cross
# to the partitions' clocks, so each is bounded by one shift period and hold is not checked.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10000.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
