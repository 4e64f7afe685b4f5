# clocks
# the tester drives every clock pin from one 100 MHz source, so all clocks share one waveform and the chains are
# timed across domains like any other single-cycle path
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
for {set beam 0} {$beam < 8} {incr beam} {
    create_clock -name rx_clk_$beam -period 10000.0 [get_ports rx_clk_$beam]
    create_clock -name tx_clk_$beam -period 10000.0 [get_ports tx_clk_$beam]
}
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# test pins
# shifting holds scan_en and test_mode at 1 for the whole pattern load; test_mode also opens the root gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ffbr_top_common.sdc]

# converter links
# shifting carries no link data, so the link ports only stay timed, from the mean arrival like the other ports
for {set beam 0} {$beam < 8} {incr beam} {
    set rx [at_mean_arrival rx_clk_$beam]
    set_input_delay {*}$rx -max 3000.0 [get_ports "rx_valid_$beam rx_data_$beam*"]
    set_input_delay {*}$rx -min 0.0 [get_ports "rx_valid_$beam rx_data_$beam*"]
    set tx [at_mean_arrival tx_clk_$beam]
    set_output_delay {*}$tx -max 3000.0 [get_ports "tx_valid_$beam tx_data_$beam*"]
    set_output_delay {*}$tx -min 0.0 [get_ports "tx_valid_$beam tx_data_$beam*"]
}

