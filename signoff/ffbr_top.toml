include = "signoff/ffbr_top.limits.toml"
design = "design.json"

# the flow's build folder, its final stage, the routed partition's abstract and timing views that the top's flow
# keeps, and the partition's build folder for its GDS. An early run of the placed top takes the placed partition's
# views: -D abstract=build/ffbr_port
[vars]
layout = "build/ffbr_top"
stage = "eco"
abstract = "build/ffbr_top/partition"
partition = "build/ffbr_port"

[[macro]]
name = "ffbr_port"
lef = "$abstract/ffbr_port.lef"
gds = "$partition/ffbr_port.gds"
lib = { slow = "$abstract/ffbr_port_slow.lib", typical = "$abstract/ffbr_port_typical.lib", fast = "$abstract/ffbr_port_fast.lib" }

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
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties the scan outputs low"

[files]
synth = "$layout/synth/ffbr_top.v"
def = "$layout/$stage.def"
gds = "$layout/ffbr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffbr_top_shift.sdc"]

[[timing.port]]
name = "rx_data_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_valid_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_data_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_valid_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "frame_strobe"
modes = ["shift"]
input_ns = [0.0, 0.42]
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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock domain to the next, so that shifting holds across the skew between the domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2", "u_ring_reset_sync.stage_1", "u_ring_reset_sync.stage_2"]
modes = ["func"]
reason = "the core and ring resets of the switch and the ring hop, each cleared asynchronously at its pin and released through two flops of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n_*", "tx_rst_n_*"]
to = ["u_port_*.core_rst_n", "u_port_*.ring_rst_n", "u_port_*.rx_rst_n", "u_port_*.tx_rst_n"]
modes = ["func"]
reason = "each partition takes its reset pins straight to reset synchronizers of the pin's own clock, which the partition's own sign-off checks as reset crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage_2"]
to = ["u_top_ctrl.u_cfg_queue.u_ring_reset_sync.stage_1"]
reason = "the synchronized ring reset reaches the core side of the configuration queue through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_band_switch.u_tracker.bank_select", "u_top_ctrl.map_dropped", "u_top_ctrl.swap_refused", "u_top_ctrl.status_busy", "u_top_ctrl.beam_enable", "u_top_ctrl.strobe_missing", "u_top_ctrl.strobe_early"]
to = ["u_top_ctrl.u_status_sync.stage_1"]
reason = "status flags for ring reads, each a core register with a synchronizer bit of its own, the frame strobe supervision bits included. The flags are independent, so a read may take them from neighbouring core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ctrl.u_cfg_queue.request"]
to = ["u_top_ctrl.u_cfg_queue.u_request_sync.stage_1"]
reason = "request toggles of the two queue entries, one per entry, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ctrl.u_cfg_queue.acknowledge"]
to = ["u_top_ctrl.u_cfg_queue.u_acknowledge_sync.stage_1"]
reason = "acknowledge toggles of the two queue entries, back to the ring"

[[crossing]]
scheme = "qualified"
from = ["u_top_ctrl.u_cfg_queue.entry_address", "u_top_ctrl.u_cfg_queue.entry_data", "u_top_ctrl.u_cfg_queue.entry_after_drop"]
to = ["u_top_ctrl.u_cfg_queue.pop_address", "u_top_ctrl.u_cfg_queue.pop_data", "u_top_ctrl.u_cfg_queue.pop_after_drop"]
reason = "queue entries, held from the request toggle until the acknowledge returns, and taken by the core only when the synchronized request shows them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port_*.scan_in"]
modes = ["func"]
reason = "the chain inputs pass straight to the partitions, where each chain's first flop takes its scan input only while scan_en is 1; in the functional mode scan_en holds every chain input at 0 inside the partition"

# the frame strobe supervision of release 1.1: the mutant draw reached none of its lines when they were added, so each
# of these faults, planted in the sources, must fail the bench
[[fault]]
patch = "tests/cases/status_faults/gate_without_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/supervision_always_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/strobe_sampled_closing.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/strobe_never_taken.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/clear_bit5_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/status_copy_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/status_read_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/early_on_time.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/missing_on_time.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/count_kept_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/count_runs_on.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/clear_before_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_faults/missing_cleared_by_bit6.patch"
fails = "bench"
