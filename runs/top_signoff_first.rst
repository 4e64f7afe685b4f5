Top: first whole sign-off run
=============================

The first whole run of the top was made on the routed layout of run R, with
the partition of run M as its hardened block::

    signoff run signoff/ffbr_top.toml -D stage=eco -D abstract=build/ffbr_top/partition -j 6

It took about 40 minutes, DRC being the last check to end (at 2,417 s), and ended::

    SIGNOFF FAIL ffbr_top (not signed off): 23 passed; failed: crossings, ir, drc, electrical, constrained, exceptions, record

Bench, coverage (99.7% of lines, 99.2% of branches), mutants (90%, control
70%), equivalence, the RTL check, gate-level runs, LVS, routing, slack (setup
+94.8 ps, hold +7.0 ps), clocks and the levels check passed. The misses, their
causes and fixes:

===========  ==============================================  ============================================
check        report                                          cause and fix
===========  ==============================================  ============================================
crossings    ``u_status_sync.stage_1[5] ... feeds            A chain's ring segment ended on the first
             scan_lockup_96_0``                              stage of the status synchronizer, since the
                                                             stitching moved such a flop back by one only.
                                                             It now moves the segment's last flop that is
                                                             no first stage to its end.
electrical   ``558 ports meet logic with no buffer``         The top's ports had no buffers. Placement
                                                             buffers every input and output, except the
                                                             tx outputs, which come straight from
                                                             partition pins: their buffers could only
                                                             stand in the switch band, and the partition
                                                             drivers then broke the slew limit at 93 of
                                                             them (build T4 below).
constrained  ``96 endpoints are unconstrained:               The partition's views carried no arcs for its
             scan_out[0]``                                   chain ends, since ``scan_en`` was held at 0.
                                                             They are now written with it free, and the
                                                             top bounds the scan ports by one shift period
                                                             in the functional mode.
constrained  ``core_clk to ring_clk: no bound``, shift       A hold cut on every D pin in the shift mode
                                                             had removed the bound; that cut moved into
                                                             flat timing, for the partitions' flops only.
exceptions   ``set_clock_groups ... match no path``          The clock groups between link and ring
                                                             clocks had no path at the top alone. The
                                                             partition now bounds its two scan hops
                                                             between them like its crossings.
ir           ``drop/VSS: 2.2309 % (at most 1.5)`` at         The partitions' M6 straps met the M9 mesh
             ``u_port_0``                                    every 21.6 um only.
drc          M6.W.2 (772), M7.W.2 (181), V6.S.1-2-3          Via stacks from M5 to M8 and from the
             (1,740)                                         partitions' M6 to M9 left M6 and M7 pads as
                                                             wide as the 1.6 um straps. M8 straps are now
                                                             0.544 um at a 5.4 um pitch, and M7 straps of
                                                             0.544 um cross the partitions' M6 straps with
                                                             vias at a cut pitch of 0.078 um.
record       no row for ``ffbr_top``                         Recorded with ``--record`` once the rest
                                                             passes.
===========  ==============================================  ============================================

Trial builds
------------

Each fix was tried in a build folder of its own and judged with ``--only``
runs on it, before the final build. The drop figures below come from runs
whose power left out the partitions' own power, which the whole run takes
from the partition's sign-off report, except where marked.

=====  ==================================================  ======================================================
build  change                                              result
=====  ==================================================  ======================================================
T3     M9 pitch 10.8 um, input buffers, scan_en free in    drop 0.70% VDD, 0.82% VSS (partitions' power left
       the views                                           out); 96 scan-input crossings unlisted; 3 slew misses
T4     output buffers too, slew repair in the ECO stage    port buffers and crossings pass; 93 slew misses at
                                                           the tx output buffers' inputs
T5     M6 straps every 5.4 um in the band                  231 router violations (more nets than tracks on M6)
T5b    M6 straps every 21.6 um in the band                 routed clean; drop 3.42% VDD at the reorder buffers
T7     M8 at 0.544 um and 5.4 um, M7 straps, tx outputs    see the final run's record
       without buffers at the top
=====  ==================================================  ======================================================
