include = "signoff/ffbr_port.limits.toml"
design = "designs/ffbr_port.json"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/wrap/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/wrap/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/wrap/models/fakeregfile_128x64.sv"]

[power]
workload = "$power_run"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties the scan outputs low"

# the flow's build folder and its last stage; a whole run takes the routed
# database: -D stage=route
[vars]
layout = "build/ffbr_port"
stage = "place"
power_run = "test=workload"

[files]
synth = "$layout/synth/ffbr_port.v"
def = "$layout/$stage.def"
gds = "$layout/ffbr_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffbr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffbr_port_shift.sdc"]

[[timing.port]]
name = "band_in*"
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "band_out*"
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_valid"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_data*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_valid"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
