Release 1.2
===========

Release 1.2 is commit d33f339. It was run in a fresh clone beside the
working checkout, with ``build/`` linked to a new empty folder, by these
steps in order::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make pin-order
    make bench-strobe-hold
    make pictures

``SIGNOFF_FLAGS=--release`` makes each of the two whole runs of the sign-off
command in ``make signoff`` a release run, which allows nothing open. The run
started at 15:51:32 UTC and ended at 17:30:51 UTC, 1 h 39 min in all, on this
machine's 15 cores.

=====================================  ==========  =================================================
step                                   wall time   last line
=====================================  ==========  =================================================
``make signoff``, release flags        5,183 s     ``24 passed, 4 failed``
``make handoff``                       69 s        ``ffbr_top: 10 views, 0 failed``
``make pin-order``                     2 s         ``both pin orders equal the released ones in
                                                   doc/, the source line aside``
``make bench-strobe-hold``             432 s       ``strobe_hold passes``
``make pictures PORT_ABSTRACT=route``  171 s       five pictures written to ``runs/``
=====================================  ==========  =================================================

The four failed steps are the open items of ``signoff/pending``: the two
release runs (below), ``check-layout-port`` on the partition's utilization
(56.3%, band 52 to 56%) and ``check-power`` on the top's power target.
``make pictures`` was first started without ``PORT_ABSTRACT=route``, so it
began to build the top again on the placed partition's views; it was stopped
and run again with the routed partition's, which rebuilt the top's stages to
the same ``eco.def`` (sha256 3e5a65ecf13fdeb5) before drawing. ``make
pictures`` now passes that setting itself (commit fcaac3e).

The last lines of the two release runs::

    SIGNOFF FAIL ffbr_port (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ffbr_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt

Neither level is signed off. The partition's release run failed only on the
RTL check, which is open in ``signoff/pending`` as a ``tool:`` row: the
command's RTL reader leaves the six arrays that release 1.2 writes word by
word under their own gates as unmapped memories (``u_rx_link.u_fifo.storage``,
``u_tx_link.u_fifo.storage``, ``u_fft20.sample``, ``u_fft20.store``,
``u_fft20.hold``, ``u_ifft20.store``). The equivalence check of the placed
partition against the RTL stands in for it, and passed in the CI run at
e12d7dc. The top's release run failed on its mutant row, which is open in
``signoff/pending`` since the testbench is locked for this release, and on
the partition's verdict (levels). Every other check of both runs passed,
the record included.

Before the release, whole runs without ``--release`` on the same layouts
(the same DEF files, by sha256, built from e12d7dc in another clone) ended::

    SIGNOFF OPEN ffbr_port (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ffbr_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, record

and recorded ``runs/signoff.csv``, which the release runs' record check
compared against.

``make signoff`` steps::

    build-port               passed in 259 s
    build-top                passed in 345 s
    signoff-port             failed in 1134 s
    signoff-top              failed in 2355 s
    check-layout-port        failed in 5 s
    check-layout-top         passed in 6 s
    flat-timing              passed in 315 s
    idle-ratio-port          passed in 102 s
    idle-ratio-top           passed in 95 s
    power-breakdown-port     passed in 18 s
    power-breakdown-top      passed in 25 s
    check-power              failed in 1 s
    check-scan-shift         passed in 3 s
    check-scan-shift-top     passed in 6 s
    check-unknown            passed in 3 s
    lockstep                 passed in 203 s
    test-lockstep            passed in 282 s
    ...                      (11 planted-fault tests of the project's checks, each passed)
    24 passed, 4 failed

The layouts
-----------

Both floorplans put every pin at its released place, and ``make pin-order``
found both pin orders equal to ``doc/ffbr_port_pins.rst`` and
``doc/ffbr_top_pins.rst``::

    ffbr_port: 235 signal pins, ports by edge south 131, east 17, north 70, west 17, 2 supply pins
    ffbr_top: 809 signal pins, ports by edge south 280, east 0, north 280, west 249, 2 supply pins
    both pin orders equal the released ones in doc/, the source line aside

The partition's flow: the partition's route stage ended with 0 router
violations, the flow's setup +15.1 ps at SS and hold +8.5 ps at FF on
extracted wires, 7,722 um2 of cells (56%). Its power recovery changed 3,092
cells and gave 2,820 back on paths below 35 ps (64.95 to 64.43 mW at SS with
default activity). ``route.def`` has sha256 bd296db96664f665, the same as the
build from e12d7dc that recorded ``runs/signoff.csv``.

The top's flow: the top's ECO stage ended with 0 router violations,
setup +38.4 ps and hold +10.9 ps, 122,701 um2 (82%). Its recovery changed
2,200 cells and gave 70 back (140.1 to 139.6 mW at SS with default activity),
and its hold repair inserted 853 buffers.

Figures of the project's checks
-------------------------------

::

    check-layout-port
    PASS hold_area: 1958 hold buffers of 157.68 um2 are 2.35% of 6714.96 um2 of standard cells, limit under 8%
    PASS slvt: 3869 of 43689 logic cells are SLVT, 8.86%, limit 28%
    FAIL utilization: 56.3% (7722 um2 of cells, taps and memories over the core's 13723 um2), band 52 to 56%
    PASS outline: die 146.556 x 97.200 um, 1.508:1, band 1.4 to 1.6
    check-layout-top
    PASS hold_area: 2608 hold buffers of 216.15 um2 are 5.19% of 4167.34 um2 of standard cells, limit under 10%
    PASS slvt: 604 of 29994 logic cells are SLVT, 2.01%, limit 28%
    PASS channels: 6 plain channels (6 between partitions), widest 2.196 um (u_port_5 to u_port_6), limit 10 um
    flat-timing (func, SS and FF)
    PASS func SS setup slack 15.1 ps at u_port_1/u_analysis_bank.u_lane_even.real_low[17]$_DFF_P_/D (limit >= 0)
    PASS func SS core_clk insertion 538.2 ps at u_port_4/u_synthesis_bank.u_delay_ram.u_ram/clk (limit <= 590)
    PASS func SS core_clk skew flat 67.2 ps (limit <= 100); in each partition 18.9 ps (limit <= 80)
    PASS func FF hold slack 8.5 ps at u_port_6/u_ifft20.store[0][0][8]$_DFFE_PP_/SI (limit >= 0)
    idle-ratio-port, idle-ratio-top
    PASS idle ratio 2.35% (limit 15%)
    PASS idle ratio 4.98% (limit 15%)
    check-power
    PASS port standard-cell power under the workload 17.2869 mW, at most 21.9505 mW (90% of 24.3894 mW)
    FAIL top standard-cell power under the workload 16.8894 mW, at most 15.1965 mW (90% of 16.8850 mW)
    check-scan-shift, check-scan-shift-top, check-unknown
    12 passed, 0 failed
    104 passed, 0 failed
    59 passed, 0 failed
    lockstep
    registers compared: 3941 (38815 bits), memories compared: 243 (328306 bits), clocks: 18
    seeds 1 to 6 passed, 100,359 to 101,112 core cycles each
    LOCKSTEP PASS

The shift mode's flat timing passed at every corner as well (setup +245.4 ps,
hold +8.5 ps at FF). Each power breakdown reconciled with its run's report to
the last digit (17.2869 and 16.8894 mW). In the sign-off runs, the partition
gave setup +19.9 ps, hold +7.9 ps, IR drop 0.546%, 23.33 mW and mutants 26 of
30 and 19 of 20; the top gave setup +45.4 ps, hold +10.6 ps, IR drop 1.117%,
304.67 mW with each partition at its own run's 23.33 mW, mutants 25 of 30 and
17 of 20, and 13 of 13 planted faults caught.

Hand-off
--------

``make handoff`` wrote and checked ten views of each level from the
release layouts (``ffbr_port: 10 views, 0 failed``, ``ffbr_top: 10 views, 0
failed``). Each timing view was written in a session with its corner alone,
from constraints without the port driver.

Not run in the release: CI's ``make test``, which passed 26 of 26 steps in 19
minutes on a clean clone of e12d7dc before it, with the same RTL, flow and
constraints; a chip-level use of the hand-off views.
