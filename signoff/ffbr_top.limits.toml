kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 at the top

[limits]
ir_drop_pct = 1.5              # this level's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "tx_clk_*"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_valid_*"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_data_*"
modes = ["func"]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_valid_*"
modes = ["func"]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_transform_cycles"
max = 80

[[goal]]
figure = "bench_sample_cycles"
max = 8

[[goal]]
figure = "bench_latency_cycles"
max = 1600

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze, 602.64 x 246.24 um, with room for a port-buffer row strip on each outer edge
max = 151000
