set_units -time ps -capacitance fF
current_design ffbr_port
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
source ffbr_port_common.sdc
