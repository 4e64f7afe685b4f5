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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock domain to the next, so that shifting holds across the skew between the domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset pin clears its own reset synchronizer asynchronously and is released through its two flops. In shift mode test_mode holds the synchronizers inactive, so the pins reach no flop there"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_reset_sync.stage_2"]
to = ["u_ring_node.u_cfg_queue.u_ring_reset_sync.stage_1"]
reason = "the synchronized ring reset reaches the core side of the configuration queue through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_ctrl.fifo_run"]
to = ["u_port_ctrl.u_rx_request_sync.stage_1", "u_port_ctrl.u_tx_request_sync.stage_1"]
reason = "the run request for the rx and tx branches, synchronized on each branch's ungated clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_ctrl.rx_side_run", "u_port_ctrl.tx_side_run"]
to = ["u_port_ctrl.u_rx_running_sync.stage_1", "u_port_ctrl.u_tx_running_sync.stage_1"]
reason = "each branch's acknowledgement of the run request, back into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_ctrl.coef_busy", "u_port_ctrl.run", "u_port_ctrl.sticky", "u_ring_node.enable", "u_ring_node.overrun"]
to = ["u_ring_node.u_status_sync.stage_1"]
reason = "status flags for ring reads, each a core register with a synchronizer bit of its own. The flags are independent, so a read may take them from neighbouring core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg_queue.request"]
to = ["u_ring_node.u_cfg_queue.u_request_sync.stage_1"]
reason = "request toggles of the two queue entries, one per entry, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg_queue.acknowledge"]
to = ["u_ring_node.u_cfg_queue.u_acknowledge_sync.stage_1"]
reason = "acknowledge toggles of the two queue entries, back to the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_link.overflow_toggle"]
to = ["u_rx_link.u_overflow_sync.stage_1"]
gated_by = ["u_port_ctrl.rx_read_rst_n"]
reason = "the rx overflow event as a toggle, turned back into a pulse on the core side. The synchronizer is cleared with the FIFO's read side by a core register"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_link.underflow_toggle"]
to = ["u_tx_link.u_underflow_sync.stage_1"]
gated_by = ["u_port_ctrl.tx_write_rst_n"]
reason = "the tx underflow event as a toggle, turned back into a pulse on the core side. The synchronizer is cleared with the FIFO's write side by a core register"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_link.u_fifo.write_gray", "u_rx_link.u_fifo.read_gray"]
to = ["u_rx_link.u_fifo.u_write_pointer_sync.stage_1", "u_rx_link.u_fifo.u_read_pointer_sync.stage_1"]
gated_by = ["u_port_ctrl.rx_side_run", "u_port_ctrl.rx_read_rst_n"]
reason = "Gray-coded pointers of the rx FIFO. Each side's synchronizer is cleared with that side by a register of its own clock, rx_side_run on the write side and rx_read_rst_n on the read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_link.u_fifo.write_gray", "u_tx_link.u_fifo.read_gray"]
to = ["u_tx_link.u_fifo.u_write_pointer_sync.stage_1", "u_tx_link.u_fifo.u_read_pointer_sync.stage_1"]
gated_by = ["u_port_ctrl.tx_write_rst_n", "u_port_ctrl.tx_side_run"]
reason = "Gray-coded pointers of the tx FIFO. Each side's synchronizer is cleared with that side by a register of its own clock, tx_write_rst_n on the write side and tx_side_run with the tx reset on the read side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_link.u_fifo.g_word[*].word", "u_tx_link.u_fifo.g_word[*].word"]
to = ["u_rx_link.u_fifo.read_data", "u_tx_link.u_fifo.read_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cfg_queue.entry_address", "u_ring_node.u_cfg_queue.entry_data", "u_ring_node.u_cfg_queue.entry_after_drop"]
to = ["u_ring_node.u_cfg_queue.pop_address", "u_ring_node.u_cfg_queue.pop_data", "u_ring_node.u_cfg_queue.pop_after_drop"]
reason = "queue entries, held from the request toggle until the acknowledge returns, and taken by the core only when the synchronized request shows them"

# the flow's build folder and its final stage
[vars]
layout = "build/ffbr_port"
stage = "route"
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
