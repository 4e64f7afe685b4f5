Nisaetus-FFBR integration
=========================

Nisaetus-FFBR is delivered as one hardened block, ``ffbr_top``, of
602.64 x 250.56 um in ASAP7. It contains the eight port partitions
(``ffbr_port``, instances ``u_port_0`` to ``u_port_7``), each a hardened block
of its own, and the subband switch with its sixteen reorder buffers and the
top's ring node. Ports 0 to 3 form the north row and ports 4 to 7 the south
row, turned by 180 degrees, with the switch band between the rows. The
function is given in ``doc/specification.rst`` and the pins and registers in
``doc/interface.rst``.

==========  =============  ================  ===============  ========================
level       cell           size (um)         signal routing   supply pins
==========  =============  ================  ===============  ========================
top         ``ffbr_top``   602.64 x 250.56   M1 to M7         VDD and VSS straps on M9
partition   ``ffbr_port``  146.556 x 97.2    M1 to M6         VDD and VSS straps on M6
==========  =============  ================  ===============  ========================

Instantiation
-------------

The chip instantiates ``ffbr_top`` once. The module has no parameters, and the
partitions are already inside it. ``ffbr_port`` has one parameter, TAPS, which
the top leaves at its default of 6, the value at which the partition is
hardened. ``design.json`` lists the RTL of the whole block under ``files``,
with ``ffbr_top`` as its top. The list includes ``rtl/wrap/models``, the
project's behavioural models of the three memories and the clock gate, which
serve simulation only. The netlists use the kit's cells in their place. The
top's ports are listed in ``doc/interface.rst`` (Ports of ffbr_top).

Pin placement
-------------

Each beam's converter link pins lie on the outer edge next to its partition,
so that the link layers can be placed beside it. Every other signal pin enters
on the west edge, facing the west end of the switch band, where the strobe
register and the ring node are placed. The top has 809 signal pins: 280 on the
north edge, 280 on the south edge and 249 on the west edge, and none on the
east edge.

=================  ======================================  =====  =====  ======================================
group              pins                                    edge   layer  place
=================  ======================================  =====  =====  ======================================
rx, beams 0 to 3   ``rx_clk_N``, ``rx_rst_n_N``,           north  M5     over the west half of partition N
                   ``rx_valid_N``, ``rx_data_N``
tx, beams 0 to 3   ``tx_clk_N``, ``tx_rst_n_N``,           north  M5     over the east half of partition N
                   ``tx_valid_N``, ``tx_data_N``
rx, beams 4 to 7   as above                                south  M5     over the east half of partition N
                                                                         (the partition is turned)
tx, beams 4 to 7   as above                                south  M5     over the west half of partition N
west               ``core_clk``, ``core_rst_n``,           west   M4     y = 101.6 to 149.0 um, within the
                   ``frame_strobe``, ``ring_clk``,                       height of the switch band
                   ``ring_rst_n``, ``ring_in_*``,
                   ``ring_out_*``, ``test_mode``,
                   ``scan_en``, ``scan_in``, ``scan_out``
supply             VDD, VSS                                --     M9     56 straps of each, 1.6 um wide at a
                                                                         10.8 um pitch, over the full height
=================  ======================================  =====  =====  ======================================

A group holds 35 pins at a pitch of 0.192 um (one M5 track in four), in the
order of the partition's own pins and clear of the top's M5 supply straps.
Every pin of a group but its clock has a buffer in a strip of four rows
between the die edge and the partition. Besides the M9 straps, the supply pins
in the DEF and the abstract include the ends of the lower rails and straps (M1,
M2 and M6 to M8) where they meet the die edge.

The partition's pins, which matter only inside the top, are on M5 on the north
and south edges and on M4 on the west and east edges. The north edge carries
the rx group in its west half and the tx group in its east half. The south
edge, next to the switch band, carries ``band_out_*`` in the west,
``band_in_*`` in the east, and the core and ring clocks and resets, scan and
test pins between them. ``ring_in_*`` and ``ring_out_*`` lie on the west and
east edges next to the band. VDD and VSS are 18 horizontal M6 straps each,
0.288 um wide at a 5.4 um pitch.

The full pin order is generated into ``doc/ffbr_top_pins.rst`` and
``doc/ffbr_port_pins.rst``.

Clocks
------

The functional clocks are mutually asynchronous. The rx and tx clocks are
frequency-locked to the core clock at one eighth of its rate, but their phase is
unknown, so every crossing in the block goes through a synchronizer or an
asynchronous FIFO.

================  ================  =======  ===========  ===========  ==============================
clock pin         source            mode     period (ps)  setup        domains
                                                          uncertainty
                                                          (ps)
================  ================  =======  ===========  ===========  ==============================
``core_clk``      payload PLL       func     833.3        25           every partition's core, the
                                                                       switch
``rx_clk_N``      converter link N  func     6666.7       200          rx side of partition N
``tx_clk_N``      converter link N  func     6666.7       200          tx side of partition N
``ring_clk``      housekeeping      func     10000        300          ring nodes
all 18 pins       tester            shift    10000        300          every domain
================  ================  =======  ===========  ===========  ==============================

The setup uncertainty is 3% of each period, and the hold uncertainty is 10 ps
on every clock in both modes. The specification states no duty cycle or jitter
figure. Each clock is defined with equal high and low phases, and the
uncertainty is the only allowance for jitter in the block's timing.

In shift mode the tester drives every clock pin from one 100 MHz source, and
the constraints define all 18 clocks with the same waveform at the pins. The
chip must therefore bring the test clock to all of them in phase. Only the
functional and shift modes are constrained. No capture mode is defined.

The core clock runs from the top's pin through the top's trunk to the switch
and to each partition's pin, and on through that partition's own tree. The
specification allows at most 590 ps from the top's ``core_clk`` pin to any
register (300 ps for the top's trunk, 250 ps for a partition's tree and 40 ps
of margin), with a skew of at most 80 ps within a partition and 100 ps across
the block. The rx and tx budgets are counted at the pins, so the link clocks'
own insertion falls inside the block's share of those paths. Every other
budget counts from the mean arrival of its clock at the block's registers, to
which the chip's logic on those interfaces must be balanced (see Port
budgets).

Resets
------

Each clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-flop synchronizer of its domain in
every partition that it reaches, and for the core and the ring also in the
top. The logic takes the synchronized reset at its clock edges, so a domain's
clock must run while its reset is asserted. The root clock gates open for a
reset, so that it reaches the flops behind them. The pins may be driven
without any timing relation to their clocks, and the block bounds only its own
path from each pin to its synchronizers, to one period of the pin's clock. In shift mode ``test_mode`` holds the synchronizers
inactive.

A reset acts at the first rising edge of its clock after the pin falls. It
ends at the second rising edge after the pin rises. A ring node accepts a word
from the third edge, and an rx FIFO a sample from the fourth. No port accepts
a transfer while the logic behind it is in reset.

================  ==========  ==========================  ==================================================
pin               clock       synchronized in             a reset of this domain alone
================  ==========  ==========================  ==================================================
``core_rst_n``    core_clk    the top, every partition    Core registers return to their reset values
                                                          (ports disabled, identity map). Ring words keep
                                                          passing, and writes to core registers wait in
                                                          each node's queue.
``ring_rst_n``    ring_clk    the top, every partition    Ring registers and queues are reset and words in
                                                          flight are lost. Core registers keep their values.
``rx_rst_n_N``    rx_clk_N    partition N                 The rx FIFO is emptied. The core reads zeros until
                                                          it holds four samples again, and the frame
                                                          counter keeps running.
``tx_rst_n_N``    tx_clk_N    partition N                 The tx FIFO is emptied and ``tx_valid_N`` is low.
                                                          Sending starts again at four entries.
================  ==========  ==========================  ==================================================

The full effect of each reset is given in ``doc/interface.rst`` (Reset of
one clock domain).

The specification sets no order for releasing the resets at bring-up. Writes
to core registers that reach a node during a core reset wait in its queue of
two entries, and a third is dropped and flagged, so the host either releases
``core_rst_n`` first or holds such writes back until it has. After
``ring_rst_n`` rises the host must wait eight ring cycles before the first
ring word, so that every node has left reset before the first header. The
top-level testbench releases ``core_rst_n`` first, and the ring and link resets
together four ring cycles later.

Port budgets
------------

The budgets below are the external delays that the block's timing assumes,
in picoseconds. Every minimum delay is 0, so the block's hold checks assume
that an input changes at the pin no earlier than the reference edge, and that
an output need be held only until that edge. Every input is assumed to be
driven by ``BUFx2_ASAP7_75t_R`` and every output to carry 4 fF.

==========================  ==========  ==========  ==============  ==============================
ports                       clock       top         partition       counted from
==========================  ==========  ==========  ==============  ==============================
rx valid and data           rx_clk      3000 in     3000 in         the clock pin (shift mode:
                                                                    mean arrival)
tx valid and data           tx_clk      3000 out    3000 out        the clock pin (shift mode:
                                                                    mean arrival)
``frame_strobe``            core_clk    420 in      --              mean arrival
``ring_in_*``               ring_clk    4000 in     7000 in         mean arrival
``ring_out_*``              ring_clk    4000 out    7000 out        mean arrival
``scan_in``                 core_clk    3000 in     3000 in         mean arrival
``scan_out``                core_clk    3000 out    3000 out        mean arrival
``band_in_*``               core_clk    --          580 in          mean arrival
``band_out_*``              core_clk    --          580 out         mean arrival
==========================  ==========  ==========  ==============  ==============================

Mean arrival is the mean arrival of the clock at the level's own registers,
so a budget counted from it does not charge the level's clock tree to the
port. In the hand-off constraints it is resolved to the register clock pin
that stands for it (see Hand-off views). The partition's budgets are met
inside the top and need nothing from the chip. Their derivation is in
``doc/constraints.rst``. The scan budgets time paths in shift mode only,
since ``scan_en`` holds both ends of every chain at 0 in the functional mode.
``test_mode`` and ``scan_en`` are static, at 0 in the functional mode and at 1
in shift mode.

``frame_strobe`` is a pulse of one core cycle that starts an output frame,
expected every 80 core cycles. It is captured by one register at the west end
of the switch band. Its budget counts from the mean arrival of ``core_clk``
at the top's registers, so the chip's strobe register must be clocked in
balance with them, and the strobe must reach the pin within 420 ps of that
edge. A missing strobe leaves every output without a frame for that period,
and one that comes sooner than 77 cycles after the one before cuts short the
output frame in progress. Which frame of each beam a strobe takes depends on
its phase against the beam's start, as given in ``doc/interface.rst`` (Frame
parity).

Release 1.1
-----------

Release 1.1 changes the top's layout by an ECO on release 1.0 and leaves the
partition as it was. For chip integration the block keeps its outline, its
pins with their places and layers, its clocks, its port budgets and its
latency, so release 1.1 drops into the place of release 1.0 without a
change at the chip level. The views of ``ffbr_top`` must be taken again,
since its netlist, parasitics and timing models changed. Those of
``ffbr_port`` are the same files.

The host sees two new sticky bits in the top's STATUS register, bit 5
STROBE_MISSING and bit 6 STROBE_EARLY, which show a frame strobe that did not
come within 80 core cycles of the one before or came sooner. STATUS_CLEAR
clears them with a 1 in the same bit, and they pass through the ring queue
as a clear of bit 1 does. The interface manual gives the rules and the edge at
which each bit rises (Frame strobe supervision). A host that polls STATUS can
clear both bits once the strobe runs, after a core reset or after a period
with every beam disabled, and then take either bit as a fault of the strobe
source. Supervision starts again after every period in which the switch takes
no strobes, so a disable and enable of every beam sets neither bit.

Two behaviours of release 1.0 with every beam disabled are corrected. A swap
armed while every beam is disabled is taken at the next strobe, as the
interface manual always stated, and not at once, and the first output frame
after a beam is enabled again starts at a strobe. With any beam enabled the
switch behaves cycle for cycle as in release 1.0.

Release 1.2
-----------

Release 1.2 is built anew from the RTL to lower dynamic power, with release
1.1's function, pins, outline, clocks, modes, port budgets and latency. It
drops into the place of release 1.1 without a change at the chip level, but
the views of both levels must be taken again, since their netlists,
parasitics and timing models changed.

Inside each partition, 125 new clock gates stop the clocks of register groups
while they hold: the analysis bank's sample staging, the transform stores,
samples and holds, the synthesis bank's held results, the MAC result
registers, the coefficient staging and every async FIFO storage word. In the
layout each gate is copied for clusters of at most 40 of its registers. Every
gate, as every root gate before it, is an ICG whose test enable is
``test_mode``, so that with ``test_mode`` at 1 every gate passes its clock and
every flop shifts. ``test_mode`` must therefore be 1 throughout shift mode and
0 in the functional mode, as in release 1.1. A gate's enable is not tested by
the shift; no capture mode is constrained (see Estimates). The top's own
registers are clocked as in release 1.1.

A register by register comparison with release 1.1 in simulation, under
random traffic, resets of each domain and ring writes, found no cycle in
which any register or memory of the two releases differs (``make lockstep``,
``tb/lockstep/README.rst``).

Power under the workload at TT (Measured results): each partition's own
standard cells take 17.29 mW, 29.1% below release 1.1's 24.39 mW, of which
the new gates take 0.95 mW; the top's own cells take 16.89 mW, as in release
1.1 (16.89 mW). The memories are unchanged, at an estimated 13.38 mW in each
partition and 105.58 mW at the top. With the partitions counted at their own
runs' power, the sign-off command gives 23.3 mW for a partition and 304.7 mW
for the block, against 27.8 and 340.4 mW in release 1.1.

Release 1.3
-----------

Release 1.3 signs off release 1.2 at both levels with the same function,
pins, outline, clocks, modes, port budgets, registers, gates and latency. It
drops into the place of release 1.2 without a change at the chip level; the
views of both levels must be taken again, since their netlists, parasitics
and timing models changed.

The partition's FIFO, sample, store and hold words are written as one
register per word in the RTL, as they already were in the netlist, so the
register names of those words change (``u_fft20.g_sample[n].sample_word``
for ``u_fft20.sample[n]``, for example). Hold repair uses RVT delay cells as
well as buffers, and fewer gate copies drive the transforms' stage and line
registers. Power under the workload at TT: each partition's standard cells
take 17.14 mW and the top's 16.79 mW; with the partitions counted at their
own runs' power, the sign-off command gives 23.2 mW for a partition and
303.8 mW for the block.

Release 1.4
-----------

Release 1.4 mends four defects of release 1.3 with the same pins, outline,
clocks, modes, port budgets and latency. It drops into the place of release
1.3 without a change at the chip level; the views of both levels must be
taken again, since their netlists, parasitics and timing models changed.

What the host and the chip see change in four cases, each as the interface
manual now states:

- A disable sends the frame in progress. Its ten words leave ``band_out`` in
  the 160-cycle drain, and the switch routes that frame like any other. The
  restart after the drain keeps its edge counts.
- A coefficient write while a partition's frame counter is stopped is taken
  once the analysis bank has finished the frame that the stop ended, by the
  60th core cycle of the drain, and COEF_PENDING stays set until then.
- A strobe 77 to 79 cycles after the one before cuts no frame short, and both
  frames reach every output exactly. In release 1.3 the frame before such a
  strobe left every partition's inverse transform with wrong samples, and at
  77 and 78 cycles the switch sent its last slot from the next frame.
- A tx reset alone no longer sets TX_UNDERFLOW.

Release 1.5
-----------

Release 1.5 mends one defect of release 1.4 with the same pins, outline,
clocks, modes, port budgets and latency, and drops into its place in the same
way. The views of both levels must be taken again.

A whole output frame that starts one to three cycles after a frame cut short
after its first sample now reaches every output exactly. Strobes at 0, 77 to
79 and 80 give that case. In release 1.4 the partition transformed such a
frame with the cut frame's sample in place of its own first sample, so every
output whose slot 0 differs between the two frames sent wrong samples for 2 x
TAPS periods. With the strobe every 80 cycles the block behaves as before.

Bring-up
--------

The host configures the block over the ring from the top's west edge. The
top's node is node 0, ``u_port_0`` to ``u_port_3`` are nodes 1 to 4 and
``u_port_7`` to ``u_port_4`` nodes 5 to 8. Packets to one node must be at
least three ring cycles apart, and every packet returns on ``ring_out`` 18 ring
cycles after it entered. The packet format and registers are in
``doc/interface.rst`` (Configuration ring).

1. With every clock running, assert all resets and release them as described
   under Resets. Wait eight ring cycles after ``ring_rst_n`` rises.
2. Read the ID register of every node to check the ring (0x4654 at the top's
   address 0xFF, 0x4642 at each partition's address 0x0F).
3. Start ``frame_strobe``.
4. Write the prototype coefficients into every partition with broadcast
   writes. Each of the 30 words at TAPS = 6 takes the four COEF_DATA
   registers and then COEF_WRITE with the word address. The word layout is
   given in ``doc/specification.rst`` (Coefficient store). The coefficient
   store is a memory without reset, so this must be done before any port is
   enabled. Before the first enable each write is taken at once, and
   COEF_PENDING reads 0 once it has been.
5. Both map banks hold the identity map after a core reset. For another map,
   write the 160 MAP entries of the shadow bank in the top and then SWAP in
   MAP_CMD. The swap takes effect at the next strobe. STATUS then shows
   ACTIVE_BANK set, and SWAP_ARMED clear 20 core cycles after that strobe. If
   SWAP_REFUSED is set, a map write was dropped, and the host clears the record
   with CLEAR_DROP, writes the shadow bank again and swaps again.
6. Enable each beam with both link clocks running, by setting its bit in the
   top's BEAM_ENABLE and CTRL.ENABLE in its partition. A beam is in service
   only with both set. The port takes its first sample once its rx FIFO holds
   four samples, and the tx side sends once its FIFO holds four.

The top-level testbench releases the resets, starts the strobe, loads the
coefficients and the map, swaps and enables the beams in this order.

Power
-----

VDD and VSS are the only supplies, at the kit's nominal 0.7 V. The top takes
them on its M9 straps. Below them the top's grid has M8 and M7 straps, and M5
straps that reach down to the rows of the switch band and the port buffer
strips. The top's M7 straps cross every partition's M6 supply straps and join
them by vias, and the partition's own grid runs from those straps down to its
rows and memories.

The static IR drop limit is 2.5% per rail, shared between the levels because
their drops add: 1.0% for a partition from its M6 pins and 1.5% for the top
from its M9 pins. The chip's own grid down to the top's M9 pins is outside
that 2.5%.

======================  ===============================  =========  ==========
memory                  use                              count      power
======================  ===============================  =========  ==========
``fakeram7_128x64``     delay lines, two a partition     16         2 mW each
``fakeregfile_64x64``   coefficient store, one a         8          2 mW each
                        partition
``fakeregfile_128x64``  reorder buffers, in the top      16         2 mW each
======================  ===============================  =========  ==========

Hand-off views
--------------

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/``,
where LEVEL is ``ffbr_top`` or ``ffbr_port``. It runs after ``make signoff``
on the layouts that the sign-off judged, and builds those layouts first where
they are missing. It fails if any view is missing or empty, names another
design or lacks its main content (a fast model equal to the slow one, a
netlist without supply connections, constraints that still source a file).
No view is committed. ``make pin-order`` writes the pin order of both levels
from the same layouts and fails if it differs from the released pin orders
in ``doc/`` in any line but the one that names the source layout.

=====================  ===================================================================
view                   content
=====================  ===================================================================
``LEVEL.gds``          layout merged with the standard cells, the top's with the
                       partition's layout inside it
``LEVEL.lef``          abstract with the signal pins, obstructions and the VDD and VSS pins
``LEVEL_slow.lib``     timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``  timing model at TT
``LEVEL_fast.lib``     timing model at FF
``LEVEL.v``            final gate-level netlist
``LEVEL_pg.v``         the same netlist with supply connections, for LVS at the chip level
``LEVEL.spef``         parasitics of the final layout
``LEVEL_func.sdc``     functional-mode constraints as the sign-off reads them, with each
                       budget resolved against the layout's clock arrival
``LEVEL_shift.sdc``    shift-mode constraints, written the same way
=====================  ===================================================================

The kit has no layout for its memories, so they remain empty cells in the
GDS, as the sign-off reads them. Each timing model is written from the
level's functional constraints, without their input driver and with
``scan_en`` left free so that the chain ends keep their arcs for shift mode,
in a session that loads its corner alone. The partition's models are the ones
that the top's sign-off read. The kit's extraction rules hold one RC corner,
so one SPEF serves all three timing corners, as in the sign-off. The SPEF is
the flow's own extraction, the one that flat timing reads. It holds the same
nets as the sign-off's extraction of the same layout, with more capacitance,
as the next section describes. The constraints are written in ps and fF, as their first line
states, and their budgets refer to register clock pins by name, so they
serve only with the netlist of the same build. The top's
netlist and parasitics stop at the partition pins, so every use of them at the
chip level needs the partition's netlist and parasitics too.

Parasitics of the hand-off SPEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SPEF comes from the router's own extractor
(``flow/common/write_spef.tcl``), while the sign-off command extracts the
same layout with OpenROAD's. Both read the kit's ``rcx_patterns.rules``,
whose single model serves every corner, and both ground a coupling below
0.1 fF. The totals below add every capacitance of every net, so a coupling
capacitor counts once in each of its two nets, as the per-net totals of the
file and the timer count it (``scripts/spef_total.py``).

=========  ===========  ===========  ==========  ===========  ===========  ==========  ==========
level      hand-off     ground       coupling    sign-off     ground       coupling    difference
           total                                 total
=========  ===========  ===========  ==========  ===========  ===========  ==========  ==========
partition  30.46 pF     25.87 pF     4.58 pF     27.41 pF     16.04 pF     11.37 pF    +11.1%
top        78.30 pF     43.77 pF     34.52 pF    73.53 pF     29.55 pF     43.98 pF    +6.5%
=========  ===========  ===========  ==========  ===========  ===========  ==========  ==========

The difference lies in the extractors, not in their settings. The router's
extraction with the sign-off's via resistances, process corner, single
thread and OpenROAD's defaults for coupling reach, context depth and
resistance limit gives the same totals to the last digit. OpenROAD with the
flow's settings gives the sign-off's totals, and with the sign-off's settings
it writes the sign-off's file again, apart from the date. The router's
extractor counts metal that OpenROAD's leaves out: the obstructions inside
the standard cells, which it takes as grounded metal below the M2 wiring,
and the via cuts and the patches at pins. Taking these out of copies of the
layouts accounts for the following parts. The copies without vias have open
nets, so the via part is approximate.

========================================  ==========  ==========
part of the difference                    partition   top
========================================  ==========  ==========
obstructions inside the standard cells    1.07 pF     0.95 pF
via cuts and pin patches                  0.84 pF     0.92 pF
rest of the wiring, not traced            1.13 pF     2.90 pF
========================================  ==========  ==========

Note that OpenROAD's total rises to 27.98 pF in the partition and 75.86 pF
in the top when its coupling threshold is zero, whereas the router's stays
the same at 0, 0.1 and 1 fF. The flat timing session grounds every coupling,
so only the per-net totals reach the slacks.

Flat timing was run with the sign-off's parasitics in place of the hand-off
SPEF, on the same netlists. The sign-off command writes one file per corner,
and for these layouts the three are the same file, so its SS file served
every session.

=========================================  ================  ================
figure, worst over both modes              hand-off SPEF     sign-off SPEF
=========================================  ================  ================
setup slack at SS                          +13.2 ps          +16.5 ps
hold slack at FF                           +10.1 ps          +9.9 ps
hold slack at TT                           +16.2 ps          +16.1 ps
core insertion from the pin at SS          575.6 ps          582.3 ps
core skew across the block at SS           68.8 ps           64.4 ps
=========================================  ================  ================

The hand-off column is the release 1.0 run, which run AC of
``runs/README.rst`` repeated to the same figures, and the sign-off column is
run AC (``runs/f2_parasitics.rst``). Setup against the hand-off SPEF is the
more cautious figure, while hold is 0.2 ps lower with the sign-off's
parasitics, and every figure stays within its limit. The extraction of release
1.0 stays as it is, since the partition's timing views and the top's stages
were built on it.

Measured results
----------------

=====================================  =========  ================  ============  ===========
figure                                 level      measured          limit         run
=====================================  =========  ================  ============  ===========
setup slack at SS                      flat       +23.2 ps          0             release 1.5
hold slack at FF                       flat       +9.2 ps           0             release 1.5
core insertion from the pin at SS      flat       533.7 ps          590 ps        release 1.5
core skew across the block             flat       55.8 ps           100 ps        release 1.5
core skew within a partition           flat       33.5 ps           80 ps         release 1.5
setup slack at SS                      partition  +14.1 ps          0             release 1.5
hold slack at FF                       partition  +7.6 ps           0             release 1.5
setup slack at SS                      top        +79.7 ps          0             release 1.5
hold slack at FF                       top        +12.1 ps          0             release 1.5
core latency to own registers          partition  219.3 ps          --            release 1.5
core latency to own registers          top        481.7 ps          --            release 1.5
static IR drop per rail                partition  0.613%            1.0% share    release 1.5
static IR drop per rail                top        1.120%            1.5% share    release 1.5
hold buffers over standard-cell area   partition  1.44%             under 8%      release 1.5
hold buffers over standard-cell area   top        5.25%             under 10%     release 1.5
idle over full-load cell power         partition  2.35%             15%           release 1.5
idle over full-load cell power         top        4.84%             15%           release 1.5
standard-cell power, workload          partition  17.35 mW          21.95 mW      release 1.5
standard-cell power, workload          top        16.46 mW          15.20 mW      release 1.5
power under the workload               partition  23.4 mW           --            release 1.5
power under the workload               top        304.9 mW          --            release 1.5
flops a scan chain                     partition  661 to 668        700           release 1.5
flops a scan chain                     top        687 to 689        700           release 1.5
latency from rx pin to tx pin          top        1,472 cycles      1,600         release 1.5
=====================================  =========  ================  ============  ===========

The release 1.5 runs that gave these figures are recorded in
``runs/release_1.5.rst``, the release 1.2 run in ``runs/release_1.2.rst``,
and release 1.1's figures in ``runs/release_1.1.rst``. The rows marked flat come from flat timing, which reads both
levels' final netlists and parasitics together, whereas the top's own
sign-off reads the partitions through their timing models. Latency to own
registers, IR drop and power are the sign-off command's figures for each
level. Power is taken at the typical corner under the testbench's workload
run, and the top's counts each partition at its own run's power.
Standard-cell power is the project's figure of the idle ratio's workload
run, the level's own cells without memories or partitions, and its limit is
90% of release 1.1's (``make check-power``); the top misses it. The hold-
buffer share is the area of the cells inserted by hold repair, divided by the
level's own standard-cell area. The idle ratio is standard-cell power in the
testbench's idle run, with every port disabled and the clocks running, over
that in its workload run, both on the level's final netlist with its
parasitics at the typical corner. The latency is measured in core cycles at
TAPS = 6 by the workload run, with the strobe placed for no alignment wait.

Estimates
---------

The kit's memories have views at the typical corner only, and the one
Liberty of each serves every corner. Their arcs are therefore derated by 10%
early and late, where every other cell and net takes 5%. The figures that
depend on their timing or power are estimates: the timing of paths into and
out of the 40 memories at SS and FF, the power under the workload and the IR
drop. The drop analysis also counts each memory at the fixed 2 mW that the
specification sets, not at a power of its own. The memories have no layout,
so DRC and LVS of the block treat them as black boxes, and their insides are
left to the chip's own checks.
