Closure: port buffer strips, both levels signed off
===================================================

This record follows both levels from run U to the final layouts that
``make signoff`` rebuilt from a clean checkout. The RTL is that of c283d39,
without the band parity path (``runs/rtl_band_parity.rst``).

Partition (run V)
-----------------

The partition was rebuilt on the new netlist (``make route-port spef-port``)
after its floorplan was given the frozen rows and sites. The whole run::

    signoff run signoff/ffbr_port.toml -D stage=route -j 8

ended ``SIGNOFF PASS ffbr_port``, with setup +9.3 ps at SS, hold +9.9 ps at
FF, IR drop 0.705%, core latency 213.9 ps and skew 20.5 ps. The die area is
14,245 um2 against the goal of 14,170 to 14,320. The run was repeated with
``--record`` once the bench had its exact checks (``runs/top_mutants.rst``).

Port buffer strips at the top
-----------------------------

The top had standard-cell rows in the switch band alone, so every rx port
buffer stood there, and each rx bit went from its pin over its partition to
the band and back, while the 264 tx outputs had no buffer. The report that
the ECO stage now writes (``flow/ffbr_top/port_buffer_report.tcl``) was also
run on run U's database; it lists the cells between each pin and its
partition pin, the first one's distance from both, and the routed length:

=====================  =================================  =================================
figure                 run U                              run AA
=====================  =================================  =================================
rx ports (272)         272 buffers in the band, 104 um    272 buffers in the strips, at
                       from the pin, 213.3 um of wire a   most 4.1 um from either pin, 3.20
                       port                               um of wire a port
tx ports (272)         264 outputs without a buffer,      272 buffers in the strips, at
                       8.1 um of wire a port              most 4.1 um from either pin, 3.17
                                                          um of wire a port
=====================  =================================  =================================

Lines of the two reports (``reports/port_buffers_eco.rpt``; port, cells on
the path, first cell, its place, its distance from the pin and from the
partition pin, and the routed length, in um)::

    run U:  rx_data_0[0]     2     input6666                 33.426   144.450   104.44   102.28    212.59
    run U:  tx_data_4[0]     0     -                              -         -        -        -      2.21
    run AA: rx_data_0[0]     1     input7506                 29.754   249.750     0.88     3.29      4.27
    run AA: tx_data_4[0]     1     output8027                59.130     0.540     0.66     3.48      3.93

The tx outputs are timed against the link's 3.0 ns budget at SS
(``reports/eco_tx_outputs.rpt``)::

    209.8  216.1 ^ u_port_0/tx_data[1] (ffbr_port)
     45.7  261.8 ^ output7910/Y (BUFx2_ASAP7_75t_R)
           262.2   data arrival time
    -3000.0 3466.7  output external delay
           3204.5   slack (MET)

``runs/ffbr_top_strip.png`` shows the tx group of port 4 in the south strip:
the die pins along the bottom, the buffers in the strip's rows and the
partition's pins along its edge, with the M7 straps over them.

Runs W to Z
-----------

Four builds of the top decided the strip. Each ran ``make eco-top spef-top
PORT_ABSTRACT=route`` on run V's abstract.

Run W gave the top a 4.32 um outer margin with six rows, and kept the band's
6.48 um margins. The router left 132 violations, all on M6 over the corners
of output 6's east buffer, and the ECO stage refused to extract. Global
routing had put that area at 132% of what detailed routing can fill (118% in
run U). Over every buffer the M6 wires had grown by up to 90%: the placer had
put the map banks 75 um west of the middle (mean x 226 um against 304 in run
U), and output 6's read section spread over 120 um. A fence around the map
banks, tried at placement, spread the read sections instead and lost 2.3 ns.

Run X went back to the 2.16 um margin, with four rows set aside before the
rows are cut around the blocks and put back after, and took the 4.32 um so
freed for the band, whose margins grew to 8.64 um. The buffers' corners
routed, but 93 violations were left on M5 and M6 at the partitions' pins,
along the strips and the band's edges. The M5 straps reach out to the nearest
M8 strap, and some M8 straps lay 0.1 um from a partition edge.

Run Y centres the M8 straps 1.08 um above multiples of 2.7 um, which keeps
them 0.5 um or more from every partition edge and puts a VDD strap over each
strip's rows; a VSS strap on M6 beside a VDD one joins the strip to the M7
straps. It routed and went through the ECO with 0 violations. Its whole run
failed the electrical check on 6 slews of the test_mode tree at SS (0.337 ns
against 0.32), which the ECO's repair had not seen under case analysis.
Run Z lifts the case analysis for that repair. Its whole run passed DRC,
LVS, IR, grid, routing, electrical (the port buffer item included) and the
die area goal; its bench-based checks ran while the bench was being changed
and are not counted.

Flat timing on run Z missed the core reset's bound by 17.1 ps at
``u_port_7/u_port_ctrl.u_core_reset_sync.stage_2``::

    FAIL func SS setup slack -17.1 ps at u_port_7/u_port_ctrl.u_core_reset_sync.stage_2$_DFF_PP0_/RESETN (limit >= 0)

The top's part of the path took 715 ps and the partition's 149 ps plus a
recovery time of 13 ps, against 833.3 ps. Each level is bounded by the whole
period from its own pin, and the partition's timing view folds its part into
a check against its clock latency, so the top saw room to spare. The top now
bounds the path to the partition pins at 633.3 ps, leaving the partition 200
ps (``doc/constraints.rst``). That is run AA, on which flat timing passes
all 70 items.

=========================  ==========  ==========  ==========  ==========  ==========
figure                     run U       run W       run Y       run Z       run AA
=========================  ==========  ==========  ==========  ==========  ==========
die (um)                   602.640 x   602.640 x   602.640 x   602.640 x   602.640 x
                           246.240     250.560     250.560     250.560     250.560
router violations          0           132         0           0           0
setup after ECO, SS        +90.3 ps    not run     +60.0 ps    +58.9 ps    +68.2 ps
hold after ECO, FF         +8.8 ps     not run     +10.3 ps    +11.0 ps    +11.5 ps
area (um2, placer's)       122,851     not run     122,720     122,821     123,013
=========================  ==========  ==========  ==========  ==========  ==========

Run X's figures are left out, since its route did not close.

First make signoff from a clean checkout, at 135aa52
----------------------------------------------------

``make signoff`` ran once, in a fresh clone of commit 135aa52 whose
``build/`` was a new link to an empty folder under ``/var/cache``, with no
earlier build folder reused. It rebuilt both levels from the RTL to GDS, ran
the sign-off command whole on each and then every project check. It took
3,881 s (65 minutes) and ended::

    signoff-port             passed in 1107 s, log build/signoff_steps/signoff-port.log
    signoff-top              passed in 1839 s, log build/signoff_steps/signoff-top.log
    check-layout-port        passed in 5 s, log build/signoff_steps/check-layout-port.log
    check-layout-top         failed in 6 s, log build/signoff_steps/check-layout-top.log
    flat-timing              passed in 304 s, log build/signoff_steps/flat-timing.log
    ...
    test-check-scan-shift-top passed in 4 s, log build/signoff_steps/test-check-scan-shift-top.log
    18 passed, 1 failed

The two whole runs in it ended::

    SIGNOFF PASS ffbr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ffbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their figures equal those of the record runs in the working checkout
(``runs/signoff.csv``) to the last digit, all but the RTL simulation's run
time: both levels rebuild exactly.
In the clone the command found no locked limits beside the checkout and left
the lock check out; in the working checkout it passed in both record runs.

=============================  ===================  ===================  =================
figure                         partition            top                  limit
=============================  ===================  ===================  =================
setup slack, SS                +9.3 ps              +73.5 ps             0
hold slack, FF                 +9.9 ps              +10.3 ps             0
core clock latency, skew       213.9 ps, 20.5 ps    505.3 ps, 38.4 ps    see below
IR drop                        0.705%               1.33%                shares 1.0%, 1.5%
die area                       14,245 um2           150,997 um2          goals
mutants, control mutants       96.7%, 95.0%         93.3%, 75.0%         85%, 70%
lines, branches covered        99.6%, 99.2%         99.7%, 99.2%         90%
power under the workload       27.8 mW              340.5 mW             none
=============================  ===================  ===================  =================

Latency and skew are the command's, over each level's own registers. Across
the hierarchy, flat timing gives 580.2 ps of insertion (limit 590) and 69.8 ps
of skew (limit 100), 19.7 ps inside a partition (limit 80). The idle ratio is
2.04% in the partition and 4.46% at the top, and the scan shift passes all
104 chains.

Hold buffers at the top
-----------------------

The clean run at 135aa52 (above) missed one project check::

    FAIL hold_area: 5486 hold buffers of 466.59 um2 are 10.42% of 4478.95 um2 of standard cells, limit under 10%

Run Z had 5.10%. Its netlist differed only by the core reset's new bound,
which changed synthesis (19,822 cells, 20,147 in run AA) and so the placement
and the tree. Run AA's tree clocks the reorder buffers 40 ps later than run
Z's (614.8 to 657.4 ps at SS against 574.2 to 607.0). Two trials on copies of
run AA followed that lead: leaving all hold repair to the ECO stage gave
9.73%, and hanging the reorder buffers' clock pins one level up the tree gave
9.55% (4,837 buffers), with setup +69.1 ps and hold +12.7 ps. Neither went
into the flow, since neither touched the main cause, which a count of the
buffers by the pin that each chain of them feeds then showed (a script on the
ECO database, not kept in the project; run AA was rebuilt from c4befed in a
folder of its own and equalled the clean run's layout):

=============================  ==================  ==================
pins that the buffers feed     run AA              run AB
=============================  ==================  ==================
SI of scan flops               2,812 (249.3 um2)   710 (61.6 um2)
reorder buffer inputs          882 (68.5 um2)      804 (62.2 um2)
D of write bus registers       817 (66.4 um2)      826 (66.9 um2)
D of other registers           193 (16.4 um2)      211 (17.8 um2)
gates                          782 (66.8 um2)      619 (55.4 um2)
total                          5,486, 10.42%       3,170, 6.28%
=============================  ==================  ==================

Half the buffers stood on the scan inputs, 1,789 of them on the two map
banks' 2,560 flops. A shift path from one map flop to its neighbour on the
chain, as repaired in run AA, at FF in shift mode::

    362.5  clock network delay (propagated), launch
     41.9  404.4 v ...g_bank[1].u_map.entries[17]/QN (SDFHx1_ASAP7_75t_R)
     16.7  421.1 v hold12963/Y (BUFx2_ASAP7_75t_R)
     ...
    403.5  clock network delay (propagated), capture
    -15.3  clock reconvergence pessimism
      9.1  library hold time

The tree is long at the top, since its registers are balanced against the
partitions' registers behind their own trees, so the 5% early and late
derates open 41 ps between launch and capture, and a link whose flops part
near the root gets only 15 ps of it back. Two flops on one leaf get nearly all
of it back (45.5 ps on a neighbouring pair in the same report) and meet hold
with no buffer. The chains were stitched by location before the tree existed,
and 1,765 of the top's links joined flops on different leaves.

Run AB walks each segment of the top's chains again after the tree
(``flow/ffbr_top/scan_reorder.tcl``, sourced by ``flow/ffbr_top/cts.tcl``
before timing repair): the leaves nearest first from the segment's first flop,
and each leaf's flops nearest first, with the first and last flop of every
segment kept, so that ports, lockup latches and the rule on synchronizer first
stages stay as they were. The chains are checked again from the scan ports.
The stage log reads::

    scan reorder: 3374 links rewired, leaf crossings 1765 before and 558 after, 19 buffers removed
    scan chains: 104 chains, 5493 flops, every one on a chain

Hold buffers on scan inputs fell from 2,812 to 710, and the total from 5,486
to 3,170 (6.28%). The flow's ECO stage reads setup +70.2 ps at SS and hold
+13.7 ps at FF in both modes, with 0 router violations. The scan shift check
passes all 104 chains on run AB's netlist, and flat timing all 70 items
(setup +13.2 ps, hold +10.1 ps, insertion 575.6 ps, skew 68.8 ps flat).

The top's whole run on run AB, in the working checkout::

    signoff run signoff/ffbr_top.toml -D stage=eco -D abstract=build/ffbr_top/partition -j 8 --record

ended ``SIGNOFF PASS ffbr_top: 29 passed``, with setup +73.9 ps at SS, hold
+13.6 ps at FF, core latency 502.4 ps, skew 38.2 ps, IR drop 1.33%, cell area
4,204.1 um2 (4,478.9 in run AA) and the mutants at 93.3% and 75.0% as before.
Its figures are in ``runs/signoff.csv``. The idle ratio of the top reads 4.55%
on run AB (4.46% on run AA).

make signoff from a clean checkout, at da60d04
----------------------------------------------

``make signoff`` ran once more, in a fresh clone of commit da60d04 beside the
working checkout, whose ``build/`` was a new link to an empty folder under
``/var/cache``, with no earlier build folder reused. It rebuilt both levels
from the RTL to GDS (runs V and AB), ran the sign-off command whole on each
and then every project check. It took 3,992 s (66.5 minutes) and ended::

    build-port               passed in 237 s, log build/signoff_steps/build-port.log
    build-top                passed in 349 s, log build/signoff_steps/build-top.log
    signoff-port             passed in 1172 s, log build/signoff_steps/signoff-port.log
    signoff-top              passed in 1829 s, log build/signoff_steps/signoff-top.log
    check-layout-port        passed in 3 s, log build/signoff_steps/check-layout-port.log
    check-layout-top         passed in 7 s, log build/signoff_steps/check-layout-top.log
    flat-timing              passed in 259 s, log build/signoff_steps/flat-timing.log
    idle-ratio-port          passed in 65 s, log build/signoff_steps/idle-ratio-port.log
    idle-ratio-top           passed in 54 s, log build/signoff_steps/idle-ratio-top.log
    check-scan-shift         passed in 2 s, log build/signoff_steps/check-scan-shift.log
    check-scan-shift-top     passed in 3 s, log build/signoff_steps/check-scan-shift-top.log
    ...
    test-check-scan-shift-top passed in 4 s, log build/signoff_steps/test-check-scan-shift-top.log
    19 passed, 0 failed

The two whole runs in it ended::

    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ffbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the clone beside the working checkout, the command found the locked
limits, and the lock check passed at both levels. The record check compared
each run's figures with ``runs/signoff.csv`` and passed (20 of 20 items at
the top), so both levels rebuild exactly.

=============================  ===================  ===================  =================
figure                         partition            top                  limit
=============================  ===================  ===================  =================
setup slack, SS                +9.3 ps              +73.9 ps             0
hold slack, FF                 +9.9 ps              +13.6 ps             0
core clock latency, skew       213.9 ps, 20.5 ps    502.4 ps, 38.2 ps    see below
IR drop                        0.705%               1.33%                shares 1.0%, 1.5%
die area                       14,245 um2           150,997 um2          goals
mutants, control mutants       96.7%, 95.0%         93.3%, 75.0%         85%, 70%
lines, branches covered        99.6%, 99.2%         99.7%, 99.2%         90%
power under the workload       27.8 mW              340.3 mW             none
=============================  ===================  ===================  =================

The project's checks in the same run::

    PASS hold_area: 1573 hold buffers of 130.53 um2 are 2.00% of 6540.19 um2 of standard cells, limit under 8%
    PASS slvt: 3674 of 42683 logic cells are SLVT, 8.61%, limit 28%
    PASS utilization: 55.0% (7547 um2 of cells, taps and memories over the core's 13723 um2), band 52 to 56%
    PASS outline: die 146.556 x 97.200 um, 1.508:1, band 1.4 to 1.6
    PASS hold_area: 3170 hold buffers of 264.03 um2 are 6.28% of 4204.10 um2 of standard cells, limit under 10%
    PASS slvt: 1022 of 30861 logic cells are SLVT, 3.31%, limit 28%
    PASS channels: 6 plain channels (6 between partitions), widest 2.196 um (u_port_5 to u_port_6), limit 10 um; ...
    PASS idle ratio 2.04% (limit 15%)
    PASS idle ratio 4.55% (limit 15%)
    flat timing: 70 passed, 0 failed
    104 passed, 0 failed

Flat timing gives setup +13.2 ps at SS, hold +10.1 ps at FF in both modes,
575.6 ps of insertion at SS (limit 590) and 68.8 ps of skew across the
hierarchy (limit 100), 19.7 ps inside a partition (limit 80). The port buffer
report of the ECO stage reads, for the top::

    rx: 272 ports, 272 with a buffer, first cell at most 4.10 um from its pin and its partition pin, wire 871.5 um in all, 3.20 um a port
    tx: 272 ports, 272 with a buffer, first cell at most 4.07 um from its pin and its partition pin, wire 862.6 um in all, 3.17 um a port
