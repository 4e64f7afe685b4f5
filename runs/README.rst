Runs
====

Each row is one run of the flow, named by its make target and the commit of
the RTL that it built. Setup is timed at the slow corner (SS, 0.63 V, 100 C)
and hold at the fast corner, with 5% derates and 3% setup uncertainty. Runs A
to E are placements, with ideal clocks and wires estimated from the
placement, so hold is not timed and overflow and DRC are not measured there.
Runs G and H have the partition's clock trees, and run H is routed and
extracted by the flow (``runs/port_route.rst``). The top's figures rest on
the partition's abstract from its placed layout, without a clock tree inside
it, and are estimates.

=====  ==========================  =========  ========  ========  =========  ========  =====  =====================
run    target, RTL                 stage      WNS (ps)  TNS (ps)  hold       overflow  DRC    area (um2)
=====  ==========================  =========  ========  ========  =========  ========  =====  =====================
A      ``place-top``, 9f8d45c      placement  -195.3    -322.5    not timed  not run   not    134,155 (84%) on a
                                                                                       run    628.6 x 257.0 die
B      ``place-top``, 9f8d45c      placement  +42.7     0.0       not timed  not run   not    134,167 (84%) on a
                                                                                       run    628.6 x 257.0 die
C      ``place-port``, 991bdae     placement  +20.9     0.0       not timed  not run   not    7,348 (54%) on a
                                                                                       run    146.6 x 97.2 die
D      ``place-top``, 991bdae      placement  +78.6     0.0       not timed  not run   not    122,453 (84%) on a
                                                                                       run    602.6 x 246.2 die
E      ``place-port``, 83c5fdb     placement  +17.5     0.0       not timed  not run   not    7,354 (54%) on a
                                                                                       run    146.6 x 97.2 die
F      ``scan-port``, 83c5fdb      scan       +21.1     0.0       not timed  not run   not    7,359 (54%)
                                                                                       run
G      ``cts-port``, 83c5fdb       clock      +15.5     0.0       +10.0 at   not run   not    7,494 (55%)
                                   tree                           FF                   run
H      ``route-port``, 83c5fdb     routed     +15.0     0.0       +10.0 at   0         0      7,509 (55%)
                                                                  FF
I      ``place-top``, 05a791a      placement  +113.2    0.0       not timed  not run   not    122,438 (84%) on a
                                                                                       run    602.6 x 246.2 die
J      ``cts-top``, 05a791a        clock      +73.2     0.0       +10.2 at   not run   not    122,632 (84%)
                                   tree                           FF                   run
K      ``route-top``, 05a791a      routed     +63.6     0.0       +4.8 at    0         1,995  123,192 (84%)
                                                                  FF
L      ``route-port``, b569f15     routed     +13.2     0.0       +8.9 at    0         0      7,540 (55%)
                                                                  FF
M      ``route-port``, 4ac29e4     routed     +13.2     0.0       +8.9 at    0         0      7,540 (55%)
                                                                  FF
N      ``route-top``, 4ac29e4      routed     +29.3     0.0       +16.2 at   0         0      122,742 (84%)
                                                                  FF
O      ``route-top``, 4ac29e4      routed     +4.0      0.0       +9.4 at    0         0      123,076 (84%)
       with top scan                                              FF
P      ``route-top``, 4ac29e4      routed     +16.5     0.0       +8.2 at    0         124    not kept
       with even tree                                             FF
Q      ``eco-top``, 4ac29e4        ECO        +82.2     0.0       +7.9 at    0         0      not kept
                                                                  FF
R      ``eco-top``, a399a55        ECO        +87.8     0.0       +8.4 at    0         0      122,566 (84%)
                                                                  FF
S      ``route-port``, a399a55     routed     +13.5     0.0       +9.4 at    0         0      7,538 (55%)
                                                                  FF
T      ``eco-top``, a399a55        ECO        +61.5     0.0       +9.9 at    0         0      122,691 (84%)
                                                                  FF
U      ``eco-top``, a399a55        ECO        +90.3     0.0       +8.8 at    0         0      122,851 (84%)
                                                                  FF
V      ``route-port``, c283d39     routed     +10.5     0.0       +10.1 at   0         0      7,547 (55%)
                                                                  FF
W      ``route-top``, c283d39      routed     not       not run   not run    0         132    not kept
                                              timed
X      ``route-top``, c283d39      routed     not       not run   not run    0         93     not kept
                                              timed
Y      ``eco-top``, c283d39        ECO        +60.0     0.0       +10.3 at   0         0      122,720 (82%)
                                                                  FF
Z      ``eco-top``, c283d39        ECO        +58.9     0.0       +11.0 at   0         0      122,821 (82%)
                                                                  FF
AA     ``eco-top``, c283d39        ECO        +68.2     0.0       +11.5 at   0         0      123,013 (82%)
                                                                  FF
AB     ``eco-top``, c283d39        ECO        +70.2     0.0       +13.7 at   0         0      122,738 (82%)
                                                                  FF
AC     ``flat-timing``, 91c0bde    flat       +16.5     0.0       +9.9 at    not run   not    release layouts
       with sign-off SPEF          timing                         FF                   run
AD     netlist patch of 73be03a    patched    not       not run   not run    not run   not    not placed
       reusing layout logic        netlist    timed                                    run
AE     netlist patch of 73be03a    patched    not       not run   not run    not run   not    not placed
                                   netlist    timed                                    run
AF     ``eco-status``, 73be03a     ECO        +52.3     0.0       +13.6 at   0         0      not kept
                                                                  FF
AG     ``eco-status``, e558ce5     ECO        +53.9     0.0       +13.6 at   0         0      122,751 (82%)
                                                                  FF
AH     ``route-port``, scratch     routed     +9.7      0.0       not kept   not kept  not    7,807 (57%)
       depth-matched gates                                                             kept
AI     ``route-port``, scratch     routed     +8.9      0.0       not kept   not kept  not    7,762 (57%)
       gates per cluster                                                               kept
AJ     ``eco-top``, scratch        ECO        -17.1     not kept  not kept   not kept  not    122,807 (82%)
       gates per cluster                                                               kept
AK     ``eco-top``, scratch        ECO        +29.5     0.0       +12.4 at   not kept  not    122,792 (82%)
       gates with own trees                                       FF                   kept
AL     ``make signoff``, d16226e   routed,    +14.9     0.0       +7.5 at    0         0      7,733 (56%),
                                   ECO, flat  flat                FF flat                     122,701 (82%)
AM     ``route-port``, d33f339     routed     +15.1     0.0       +8.5 at    0         0      7,722 (56%)
                                                                  FF
AN     ``eco-top``, d33f339        ECO        +38.4     0.0       +10.9 at   0         0      122,701 (82%)
                                                                  FF
AO     ``route-port``, 933f3c1     routed     +10.5     0.0       +10.1 at   0         0      7,547 (55%)
                                                                  FF
AP     route stage of d33f339 on   routed     +15.1     0.0       +8.5 at    0         0      7,722 (56%)
       run AM's clock trees                                       FF
AQ     ``route-port``, be88795     routed     +11.1     0.0       +9.1 at    0         0      7,772 (57%)
                                                                  FF
AR     route stage of d33f339,     routed     +13.1     0.0       +8.5 at    0         0      7,658 (56%)
       delay cells for hold                                       FF
AS     clock tree stage of         clock      +11.7     0.0       +10.0 at   not run   not    7,626 (56%)
       d33f339, delay cells,       tree                           FF                   run
       ICGx5 copies
AT     ``make`` build steps and    routed,    +9.7      0.0       +8.5 at    0         0      7,658 (56%)
       flat timing, fe76ce9,       ECO, flat  flat                FF flat
       6 threads
AU     the same, a318049,          routed,    -34.7     --        +8.9 at    0         0      7,680 (56%)
       6 threads                   ECO, flat  flat                FF flat
AV     the same, 6bd32df           routed,    -0.5,     --        +9.8 at    0         0      7,656 (56%)
                                   ECO, flat  -30.3                FF flat
                                              flat
AW     the same, b00a25b           routed,    +19.6,    0.0       +9.5 at    0         0      7,654 (56%),
                                   ECO, flat  +58.6               FF flat                     122,683 (82%)
                                              top,
                                              +19.6
                                              flat
AX     the same, 48624ed           routed,    -18.6     --        +10.0 at   0         0      7,695 (56%),
                                   ECO, flat  flat                FF flat                     122,803 (82%)
AY     the same, e4edd77           routed,    +14.2     0.0       +10.0 at   0         0      7,695 (56%),
                                   ECO, flat  flat                FF flat                     122,803 (82%)
AZ     the same, e4edd77, memory   routed,    --        --        --         0         0      7,711 (56%),
       clock buffers at least      ECO                                                        122,643 (82%)
       BUFx8
BA     route stage of e4edd77,     routed     --        --        --         0         0      7,695 (56%)
       recovery keeping 25 ps
BB     the same as AY, 83e1fa1     routed,    +14.3     0.0       +8.4 at    0         0      7,634 (56%),
                                   ECO, flat  flat                FF flat                     122,729 (82%)
BC     the same, 5b5eab0           routed,    +1.2      0.0       +8.4 at    0         0      7,634 (56%),
                                   ECO, flat  flat                FF flat                     122,742 (82%)
BD     the same, fd75e1a           routed,    +23.3     0.0       +9.2 at    0         0      7,683 (56%),
                                   ECO, flat  flat                FF flat                     122,679 (82%)
=====  ==========================  =========  ========  ========  =========  ========  =====  =====================

The area is that of all instances, macros and partitions included, over the
die, as the placer reports it. Runs A and B used the same synthesized
netlists (43,319 cells in the partition, 19,901 at the top); run C has 38,966
cells after synthesis and 24,913 placed cells at the top in run D. The
partition runs on 8 threads and the top on 4.

Runs E to H are one pass of the partition through ``make route-port`` on the
RTL of 83c5fdb. From run G on, clocks are propagated, setup is taken at the
slow corner and hold at the fast one (FF) with both corners loaded, and run H
is timed on extracted wires. Its DRC column is the router's own count; the
sign-off decks were not run. ``runs/port_route.rst`` has the record.

Run L is the partition again through ``make route-port``, with port buffers,
hold repair in the shift mode too and a denser grid over the memories. Its
figures are the flow's own after extraction; sign-off's are in
``runs/port_route.rst``.

Runs I to K take the top from synthesis to GDS on the abstract of run H's
routed partition, whose timing views carry the insertion of its clock trees
(``make place-top cts-top route-top PORT=build/flow3 PORT_ABSTRACT=route``).
Run K is timed on extracted wires. Its overflow is that of the first global
route, since the incremental route after repair did not print its own, and its
DRC column is the router's count after its last round, which did not close. ``runs/top_route.rst`` has the
record.

Run M is run L's flow on a new machine, from a clean build folder; its
layout, GDS and figures equal run L's. Runs N to R take the top to GDS on the
abstract of run M's routed partition; ``runs/top_route_second.rst`` has the
record. From run O on the top has its scan chains and the shift mode joins
the hold repair, and from run Q hold is repaired on the extracted routed
database in the ECO stage, whose figures are given. The flow's area report of
runs P and Q was not kept.

Run S is the partition with its scan hops between the link and ring clocks
bounded like its crossings, and run T the top on run S's abstract with the
fixes of its first whole sign-off run (``runs/top_signoff_first.rst``): port
buffers, the partitions' chain ends in their views, and a supply grid that
joins neighbouring layers. Both were built in folders of their own
(``PORT=build/port4``, ``TOP=build/top8``) from the flow of e9e8655. Run U is
run T with the supply grid's via stacks at a wider cut pitch
(``TOP=build/top9``, flow of 05ba207), which cleared its DRC.

Runs V to AA are the closure of both levels on the RTL without the band parity
path (``runs/closure_signoff.rst``). Run V is the partition with its frozen
outline set in its floorplan. Runs W to AA are the top with port buffer strips
in its outer margins, on run V's abstract: W with a 4.32 um margin, X with a
2.16 um margin and a taller band, Y with the M8 straps kept off the partition
edges, Z with the slew repair of the test_mode tree, and AA with the core
reset's top part bounded to leave the partition its share. From run W on the
die is 602.6 x 250.6 um. Runs W and X did not close their routes, so the ECO
stage did not run, and their other figures were not kept. ``make signoff``
from a clean checkout rebuilt runs V and AA with the same figures. Run AB is
run AA with the top's scan chains walked again leaf by leaf once the clock
tree stands, which took the top's hold buffers from 10.42% to 6.28% of its
cell area. The release 1.0 run at 91c0bde rebuilt runs V and AB from a fresh
clone, to the same DEF files, and wrote the hand-off views from them
(``runs/release_1.0.rst``).

Run AC is flat timing of the release layouts (runs V and AB) with the sign-off
command's parasitics in place of the flow's. Its setup and hold are flat
figures, the worst over both modes, where the other rows give each level's
own. ``runs/f2_parasitics.rst`` has the record.

Runs AD to AG are release 1.1's ECO on run AB (``runs/eco_status.rst``). AD
and AE applied the netlist patch to AB's database without placement and were
judged by the equivalence and RTL checks alone: AD, which reused nets of the
layout, failed both, and AE, which copies every gate of the new logic,
passed. AF and AG are the whole stage; their setup and hold are the sign-off
command's, from a run without the bench (AF) and from the whole run that
recorded the patched top (AG). The release 1.1 run rebuilt V, AB and AG from
a fresh clone, to the same DEF files (``runs/release_1.1.rst``).

Runs AH to AN are release 1.2's power work (``runs/power_1.2.rst``). AH to AK
were built in scratch copies with intermediate scripts that are not kept. AH
took each gate's tree apart after the tree was built and drove copies of the
gate from the depth of the leaf buffers' parents. From AI on, each partition
gate is copied for clusters of at most 40 of its registers before the tree,
and a recovery after routing runs (AI: its first form, swaps to RVT). AJ and AK are the top with gates of its own in
the switch, in two forms of their tree; AK met timing alone, but flat timing
with the partition missed setup by 106.0 ps and hold by 93.5 ps, so the top's
gates were taken out. AL is ``make signoff`` on the top without its gates;
its setup and hold are flat figures, and its pins had moved from the released
places, so it is not the release. AM and AN are the flow's own figures of
the layouts that the release 1.2 run rebuilt (``runs/release_1.2.rst``),
after the floorplans put every pin at its released place and the top's ECO
stage kept ``frame_strobe``'s nets out of its hold repair.

Runs AO and AP serve the area comparison of release 1.3
(``runs/area_1.3.rst``). AO is release 1.1's partition rebuilt in a clone of
its own on 4 threads, with run V's figures. AP is the route stage alone on a
copy of run AM's clock-tree database, with the stage writing its netlist from
before the power recovery; its routed netlist equals run AM's.
Run AQ is the partition on the RTL whose stored words are registers of their
own, on 4 threads (``runs/rtl_storage.rst``).

Runs AR to AW lead to release 1.3's layouts (``runs/area_1.3.rst``). AR and
AS are single stages on copies of run AM's databases, AR with the delay
cells freed for hold repair and AS with ``ICGx5`` copies as well, which were
not kept. AT to AW are ``make signoff``'s build steps with ``make
flat-timing`` and the layout checks, the partition's WNS being the flow's own
after extraction. AT keeps release 1.2's RTL; AU and AV show the top's
recovery swapping the last buffer ahead of the switch's slot tracker to RVT
(flat setup -34.7 and -30.3 ps), and AV the band inputs at -0.5 ps after a
delay cell; AW has both fixes. AT and AU ran on 6 threads, so they do not
repeat exactly on the default 8; AV and AW ran on 8.

Runs AX to BC lead to release 1.4's layouts (``runs/layout_1.4.rst``), all on
8 threads. AX is the first layout of the mended RTL, whose strobe path missed
flat setup; AY trims that path's hold buffers in the top's ECO stage. AZ and BA
were tried against the partition's utilization and not kept. BB holds the
waiting band_in sample in the partition's band input register and gives the
partition of the release. BC rebuilds the top with the switch's column
registers loaded two cycles after each launch and is the top of the
release.

Run BD rebuilds both levels from the RTL of fd75e1a, whose partition takes a
band_in sample that arrives while one waits, and gives release 1.5's layouts
(``runs/release_1.5.rst``). It ran with the flow and settings of release 1.4,
the partition on 8 threads and the top on 4.

Polyphase taps
--------------

The partition was synthesized alone at each number of taps per branch, with
``make synth-port TAPS=N`` into a build folder of its own (``PORT=``), on the
RTL of 991bdae. The delay lines and the coefficients lie in the memories, so
the taps change only the depth of the lines and the limits of the counters
that walk them, and the register count stays the same.

====  ======  =========  ==========  ==========  ==========================
taps  cells   registers  area (um2)  SLVT cells  clock at synthesis
====  ======  =========  ==========  ==========  ==========================
4     38,972  8,005      6,545.9     7.6%        met, 0 ps to spare
5     38,779  8,005      6,538.5     7.3%        missed by 8 ps
6     38,966  8,005      6,542.1     7.3%        missed by 13 ps
====  ======  =========  ==========  ==========  ==========================

The clock column is synthesis's own estimate of the layout. At 6 taps the
placed partition meets the clock with 20.9 ps to spare (run C). The RTL takes
4 to 6 taps, since a delay line of 128 words holds at most six frames of 20.

Top placement on the real abstract
----------------------------------

Run A was the first placement of the top on the partition's own abstract. Two
endpoints missed, both the core reset into the far partitions, and 67 pins
broke the 320 ps slew limit, all on the ring:

.. code-block:: text

   u_port_7/core_rst_n (ffbr_port)       681.7  876.9 -195.3 (VIOLATED)
   u_port_3/core_rst_n (ffbr_port)       676.9  804.2 -127.3 (VIOLATED)
   u_port_3/ring_out_data[3]             320.00  353.92  -33.92 (VIOLATED)
   u_port_4/ring_out_data[15]            320.00  353.17  -33.17 (VIOLATED)

The reset path ran from the west edge to the east end of the band through 20
buffers of 17 to 90 ps each, placed by the repair for slew and length, which does not size or
space them for delay. The partition's own path from its pin to the reset
synchronizer takes a further 152 ps of the 833.3 ps bound. The fix was a
repair for setup after the repair for slew in ``flow/ffbr_top/place.tcl``.
Tried on run A's placed database, it brought the worst slack to +124.2 ps and
left 65 slew misses.

The ring pins stood 80 um from the partition's band edge, on its west and east
sides, and the strips beside the outer partitions hold no cells, so the hops
from partition 3 down to partition 7 and from partition 4 back to the top's
ring node ran up to 210 um before the first buffer. The partition floorplan
now puts ``ring_in_*`` and ``ring_out_*`` in the eighth of the west and east
edges next to the band (``ring_pin_share`` in ``flow/ffbr_port/settings.tcl``,
held by the floorplan check), so the hops between neighbours cross the channel
straight and the others run through the band. Run B has both fixes.

================================================  ========  ========  ===========
state                                             WNS (ps)  TNS (ps)  slew misses
================================================  ========  ========  ===========
run A: repair for slew only, ring pins mid-edge   -195.3    -322.5    67
run A's database with the repair for setup        +124.2    0.0       65
run B: ring pins at the band, repair for setup    +42.7     0.0       0
================================================  ========  ========  ===========

Run B's worst path then ran from the switch's write bus into the frame slot
tracker (13 gates, 732 ps), which is logic, not wire. Hold, the partition's
clock tree and routing were not run. The partition's timing views carry no
insertion delay yet, so the reset and band paths into the partitions will move
once the partition has its tree.
