# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the reorder buffers have one Liberty view for every corner, so their arcs get 10% each way instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# frame strobe
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 420.0 [get_ports frame_strobe]
set_input_delay {*}$core -min 0.0 [get_ports frame_strobe]

# ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000.0 [get_ports ring_in*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# scan chains
# the chains shift only while scan_en is high, so in the functional mode these budgets time no path and only keep
# the ports constrained
set tester [at_mean_arrival core_clk]
set_input_delay {*}$tester -max 3000.0 [get_ports scan_in*]
set_input_delay {*}$tester -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tester -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out*]

# resets
# each reset is asserted asynchronously at the synchronizers' clear pins, in the top and in every partition, and
# released through their flops, so the pin is bounded by one period of its own clock and hold is not checked
set_max_delay 833.3 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the core reset's bound covers the partition's own path from its pin to its synchronizers, which its timing view
# folds into a check against its clock latency, so the top's part ends at the partition pins 200 ps sooner
set_max_delay 633.3 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins -quiet u_port_*/core_rst_n]

# the link resets are bounded by one link period and released through the partitions' synchronizers
set_max_delay 6666.7 -ignore_clock_latency -from [get_ports {rx_rst_n_* tx_rst_n_*}]
set_false_path -hold -from [get_ports {rx_rst_n_* tx_rst_n_*}]

# the ring reset is bounded by one ring period and released through the synchronizers of every node
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
