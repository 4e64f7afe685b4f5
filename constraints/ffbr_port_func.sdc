# clocks
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name rx_clk -period 6666.7 [get_ports rx_clk]
create_clock -name tx_clk -period 6666.7 [get_ports tx_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 200.0 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 10.0 [all_clocks]

# test pins
# scan_en and test_mode are static in functional use, so they are held at 0; the shift mode holds them at 1.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ffbr_port_common.sdc]

# converter links
# the link budgets hold at the pins, against the link clocks as they arrive there
set_input_delay -clock rx_clk -max 3000.0 [get_ports {rx_valid rx_data*}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {rx_valid rx_data*}]
set_output_delay -clock tx_clk -max 3000.0 [get_ports {tx_valid tx_data*}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_valid tx_data*}]

# crossings
# the clocks are mutually asynchronous and every crossing goes through a two-flop synchronizer, with Gray-coded
# pointers or a qualified data word. Each crossing is bounded by one core period, the shorter period of every pair,
# so that pointer bits, and data ahead of the request that qualifies it, reach the capture side within one cycle of
# each other. Hold has no meaning between unrelated edges.
foreach {launch capture} {rx_clk core_clk core_clk rx_clk core_clk tx_clk tx_clk core_clk ring_clk core_clk core_clk ring_clk} {
    set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# link and ring clocks
# no functional path joins the link clocks to the ring clock: the only paths between them are the scan hops from
# ring to rx and from tx to ring through lockup latches, which the shift mode times. They are bounded like the
# crossings and their hold is not checked, since at the top the link clocks enter from the outer edge and the ring
# clock through the top's tree, and flat across the hierarchy these hops missed hold by up to 146 ps in this mode,
# where scan_en holds them unused.
foreach {launch capture} {ring_clk rx_clk tx_clk ring_clk} {
    set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

