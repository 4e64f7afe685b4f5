kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000 per partition

[limits]
ir_drop_pct = 1.0              # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "tx_clk"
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
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_valid"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_valid"
modes = ["func"]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_transform_cycles"
max = 80

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 146.556 x 97.200 um, core at 54% utilization
min = 14170
max = 14320
