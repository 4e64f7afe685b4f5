Partition scan, clock tree and routing
======================================

The partition was taken from placement to GDS with ``make route-port
PORT=build/flow3`` on the RTL of 83c5fdb, on 8 threads: placement (run E in
``runs/README.rst``), then ``scan-port``, ``cts-port`` and ``route-port`` (runs
F to H). The stages were run again after each fix below, each from the database
of the stage before it.

====================  ========  ========  =========  ===================  ========  ==========
stage                 WNS (ps)  TNS (ps)  hold (ps)  core_clk insertion   overflow  wall time
                                          at FF      at SS (ps)
====================  ========  ========  =========  ===================  ========  ==========
placement (E)         +17.5     0.0       not timed  ideal                not run   86 s
scan chains (F)       +21.1     0.0       not timed  ideal                not run   6 s
clock tree (G)        +15.5     0.0       +10.0      214.0 to 265.1       not run   50 s
global route          +9.8      0.0       +10.3      not reported         0         included
routed, extracted     +15.0     0.0       +10.0      189.6 to 249.5       0         79 s
====================  ========  ========  =========  ===================  ========  ==========

Setup is taken at the slow corner and hold at the fast one, both loaded in one
session from the clock tree on. Insertion is the earliest and latest rising
arrival at the core registers and memory pins from ``report_clock_latency``,
with the 5% derates, so the spread also holds the derates. The tree builder's
own figures, without derates, were 236.6 to 243.4 ps with 6.7 ps of skew. The
placement time includes synthesis, and the routed row's time includes global
routing and the GDS. The router's count fell from 3,538 in its
first pass to 0 in its sixth, and the global route of 44,303 nets left no
overflow, with its tightest area at 94%. Repair added 1,061 hold buffers, 92.2
um2 or 1.4% of the cell area.

.. code-block:: text

   [INFO CTS-0901]  Latency 236.6 - 243.4 ps, skew 6.7 ps, largest slew at a register 37.8 ps, wire 9062 um
   [INFO GRT-9011] Tightest area (74.1, 59.3) (76.4, 61.6) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0

Scan ports timed in the functional mode
---------------------------------------

The first stitching left setup at -2504.0 ps. The worst paths ran from the
last flop of each chain to ``scan_out`` and from ``scan_in`` to the first SI
pin, timed against the 833.3 ps core period with the tester's 3000 ps budgets:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_port_ctrl.u_tx_request_sync.stage_1$_DFF_P_
                            -2361.3   slack (VIOLATED)
   Endpoint: scan_out[7] (output port clocked by core_clk)
                            -2504.0   slack (VIOLATED)

The SI pin's setup check stays on with ``scan_en`` at 0, so the chain ends are
real functional paths. Each chain now enters through a buffer and an AND with
``scan_en``, and leaves through an AND with ``scan_en`` ahead of the output
buffer. Case analysis then holds both ends at 0 in the functional mode, and
``scan_out`` reads 0 there as in the RTL. Setup went to +21.1 ps. The links
between flops inside the chains remain timed in the functional mode, which is
what gives them hold repair. At the clock tree stage hold repair found 380
endpoints, the worst of them an SI pin.

Core tree insertion
-------------------

With LVT buffers the core tree reached 276.6 to 280.0 ps at the slow corner,
over the partition's 250 ps. SLVT buffers brought it to 236.6 to 243.4 ps, with
245 tree buffers, all of them SLVT. The memory clock pins were at first hung
straight on the nearest register leaf. The pin's 25 fF slowed that leaf, and
the coefficient store's read clock came about 30 ps after the latest register
(284.2 ps derated). Each memory pin now has a buffer of its own, driven from that leaf's
parent, and is no longer among the latest arrivals.

====================================  ===============  ==============
state                                 core insertion   SRAM pin
                                      at SS (ps)       at SS (ps)
====================================  ===============  ==============
LVT tree, memory pins on a leaf       276.6 to 280.0   338.8 derated
SLVT tree, memory pins on a leaf      236.6 to 243.4   284.2 derated
SLVT tree, memory pins on own buffer  236.6 to 243.4   below 265.1
====================================  ===============  ==============

Chain check
-----------

``flow/common/check_scan.tcl`` traces each chain from its ``scan_in`` port and
fails on a chain that does not reach its own ``scan_out``, a flop met twice or
left out, a change of domain without a lockup latch, a chain over 700 flops, a
chain that ends on a synchronizer's first stage, or an SE pin that is not fed
from ``scan_en``. Run on the placed database, before stitching, it failed with
8,009 faults (``chain 0: 0 chain elements follow net scan_in[0]`` and so on).
On the stitched database it passes with 12 chains and 7,997 flops. Chain 0
holds the tx, ring and rx domains and 164 core flops, in that order, with
three DLLx1 lockup latches. Chains 1 to 11 are core flops alone, 660 to 667
each.

Port buffers, shift hold and the store's grid
---------------------------------------------

The first whole sign-off run of run H failed three layout checks. Run L is
``make PORT=build/flowfix route-port`` on the RTL of b569f15 with the three
fixes below, checked alone with ``signoff run signoff/ffbr_port.toml -D
layout=build/flowfix -D stage=route --only electrical,slack,ir,power -j 8``.

Seventeen inputs met gates with no buffer. Synthesis had buffered some
inputs and not others, and the repair after the clock tree took buffers out
again, among them the 12 that scan stitching puts on ``scan_in``. The
placement now runs ``buffer_ports -inputs`` after global placement, which
added 85 buffers, and marks every buffer on an input as untouchable, the 12
scan input buffers too.

The shift hold misses ran from core registers into the first stage of the tx
synchronizers. The functional constraints cut hold between the clocks, and the
shift mode, where all four clocks share one waveform, was never loaded in the
flow. The clock tree and route stages now load the shift constraints as a
second mode with a slow and a fast scene, so that the one hold repair sees both
modes. Before repair at the clock tree the shift mode's worst hold was -72.0
ps. Repair then placed 1,269 hold buffers there and 322 more on global routes,
where run H's record counts 1,061.

The drop peaked at the coefficient store, which is 8.4 um wide, so that one
M5 strap of each supply crossed it at the core's 5.4 um pitch and carried the
store's current from 23 vias. The memory grid now has M5 straps of its own at
1.08 um (``memory_strap_pitch``), tied to M6, which gives the store 8 straps
of each supply and 184 to 192 vias. pdngen leaves out 28 M4 to M5 vias at
the west delay line's outer edge, as before, and now 28 more at the east
one's (PDN-0110).

.. code-block:: text

   electrical port_buffers  0 ports meet logic with no buffer or pad between
   hold/shift/FF            0.008445 ns (at least 0), u_synthesis_bank.odd_coefficient[6]$_DFF_P_/QN to
                            u_synthesis_bank.u_lane_odd.accumulator_real[26]$_DFF_P_/SI
   drop/VSS                 0.63543 % (at most 1), 4.45 mV at clock_buffer_u_coef_store_u_coef_ram_u_ram_rclk

=========================  ===========================  ==========================
sign-off figure            run H, first whole run       run L
=========================  ===========================  ==========================
inputs without a buffer    17                           0
setup, func, SS            +18.2 ps                     +17.0 ps
hold, func, FF             +9.8 ps                      +8.4 ps
hold, shift, FF            -49.4 ps, 83 endpoints       +8.4 ps
IR drop, VSS               1.045%, 7.32 mV              0.635%, 4.45 mV
IR drop, VDD               0.989%, 6.92 mV              0.335%, 2.34 mV
power, workload            26.4 mW                      26.5 mW
router violations          0                            0
cell area                  7,509 um2                    7,540 um2
=========================  ===========================  ==========================

Each of the three checks now passes, and fails only on its row in the pending
list, which names a miss that is gone. The other sign-off checks, the DRC and
LVS decks among them, were not run on run L. ``make place-port``, the
floorplan check, the equivalence of the placed netlist and the early sign-off
passed on a fresh build in ``build/flowfix_ci``.

Open points
-----------

- With derates the latest core sinks are the ungated branch's registers in the
  ring node's configuration queue: 249.5 ps rising and 272.7 ps falling after
  routing, against the earliest gated register at 189.6 ps. The rising spread
  of 59.9 ps sits at the 60 ps skew budget, and the falling edge, which only the
  lockup latches and the root gates use, is over both budgets.
- No shift simulation through the chains was run.
- The GDS (``build/flow3/ffbr_port.gds``) was merged by KLayout with the memories
  as empty cells. The sign-off DRC and LVS, equivalence of the stitched netlist
  and the partition's timing views from the routed database were not run.
