set_units -time ps -capacitance fF
current_design ffbr_port
create_clock -name core_clk -period 833.3000 [get_ports {core_clk}]
set_input_delay 580.0000 -clock [get_clocks {core_clk}] -max [get_ports {band_in_valid}]
