Release 1.3
===========

Release 1.3 is commit fdbcd60. It was run in a fresh clone beside the
working checkout, with ``build/`` linked to a new empty folder, by these
steps in order::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make pin-order
    make bench-strobe-hold
    make pictures

The run started at 21:01:00 UTC and ended at 22:10:48 UTC, 1 h 10 min in
all, on this machine's 15 cores with the default 8 threads of the layout
stages.

=====================================  ==========  =================================================
step                                   wall time   last line
=====================================  ==========  =================================================
``make signoff``, release flags        3,864 s     ``28 passed, 1 failed``
``make handoff``                       44 s        ``ffbr_top: 10 views, 0 failed``
``make pin-order``                     1 s         ``both pin orders equal the released ones in
                                                   doc/, the source line aside``
``make bench-strobe-hold``             260 s       ``strobe_hold passes``
``make pictures``                      19 s        five pictures written to ``runs/``
=====================================  ==========  =================================================

The one failed step is ``check-power``, on the top's power target, which is
the open item of ``signoff/pending``. The last lines of the two release
runs::

    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ffbr_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels are signed off. The record check of both runs compared every
figure with ``runs/signoff.csv``, which whole runs without ``--release`` on
the same layouts had written (commit fdbcd60, run AW's build): the
partition's ``route.def`` (sha256 a16a3ebc646d435d) and the top's ``eco.def``
(sha256 5d1558c8c615a8a7) of the release run equal that build's byte for
byte, and every figure equalled its recorded value.

``make signoff`` steps::

    build-port               passed in 155 s
    build-top                passed in 233 s
    signoff-port             passed in 1038 s
    signoff-top              passed in 1740 s
    check-layout-port        passed in 3 s
    check-layout-top         passed in 5 s
    flat-timing              passed in 220 s
    idle-ratio-port          passed in 52 s
    idle-ratio-top           passed in 49 s
    power-breakdown-port     passed in 10 s
    power-breakdown-top      passed in 13 s
    check-power              failed in 1 s
    check-scan-shift         passed in 2 s
    check-scan-shift-top     passed in 3 s
    check-unknown            passed in 2 s
    lockstep                 passed in 135 s
    test-lockstep            passed in 182 s
    ...                      (12 planted-fault tests of the project's checks, each passed)
    28 passed, 1 failed

The layouts
-----------

``make pin-order`` found both pin orders equal to ``doc/ffbr_port_pins.rst``
and ``doc/ffbr_top_pins.rst``::

    ffbr_port: 235 signal pins, ports by edge south 131, east 17, north 70, west 17, 2 supply pins
    ffbr_top: 809 signal pins, ports by edge south 280, east 0, north 280, west 249, 2 supply pins
    both pin orders equal the released ones in doc/, the source line aside

The partition's route stage ended with 0 router violations, the flow's setup
+19.6 ps at SS and hold +9.5 ps at FF on extracted wires, and 7,654 um2 of
cells, taps and memories. Its recovery left 3,165 cells one size down or in
RVT (65.48 to 65.01 mW at SS with default activity, 11.1 um2 less). The
top's ECO stage ended with 0 router violations and 122,683 um2 (82%). Its
recovery, with the margins of 140 and 110 ps, changed 1,878 cells and gave 300
back (138.8 to 138.4 mW at SS with default activity).

Figures of the project's checks
-------------------------------

::

    check-layout-port
    PASS hold_area: 1254 hold buffers of 84.00 um2 are 1.26% of 6647.44 um2 of standard cells, limit under 8%
    PASS slvt: 3422 of 43080 logic cells are SLVT, 7.94%, limit 28%
    PASS utilization: 55.8% (7654 um2 of cells, taps and memories over the core's 13723 um2), band 52 to 56%
    PASS outline: die 146.556 x 97.200 um, 1.508:1, band 1.4 to 1.6
    check-layout-top
    PASS hold_area: 2574 hold buffers of 211.92 um2 are 5.11% of 4148.80 um2 of standard cells, limit under 10%
    PASS slvt: 734 of 30024 logic cells are SLVT, 2.44%, limit 28%
    PASS channels: 6 plain channels (6 between partitions), widest 2.196 um (u_port_5 to u_port_6), limit 10 um
    flat-timing (func, SS and FF)
    PASS func SS setup slack 19.6 ps at u_port_1/u_fft20.u_engine.high_product[1][27]$_DFF_P_/D (limit >= 0)
    PASS func SS core_clk insertion 545.2 ps at u_port_0/u_ring_node.coef_wr_data[41]$_DFFE_PP_/CLK (limit <= 590)
    PASS func SS core_clk skew flat 75.8 ps (limit <= 100); in each partition 20.6 ps at most (limit <= 80)
    PASS func FF hold slack 9.5 ps at u_port_1/u_ifft20.g_store_row[0].g_store_column[0].store_word[16]$_DFFE_PP_/SI (limit >= 0)
    idle-ratio-port, idle-ratio-top
    PASS idle ratio 2.25% (limit 15%)
    PASS idle ratio 4.41% (limit 15%)
    check-power
    PASS port standard-cell power under the workload 17.1418 mW, at most 21.9505 mW (90% of 24.3894 mW)
    FAIL top standard-cell power under the workload 16.7853 mW, at most 15.1965 mW (90% of 16.8850 mW)
    check-scan-shift, check-scan-shift-top, check-unknown
    12 passed, 0 failed
    104 passed, 0 failed
    59 passed, 0 failed
    lockstep
    release 1.1 has 4184 registers and memories, the design 5888; 4136 compared, 48 held as word registers (736 words mapped), 0 missing, 0 changed, 1016 new
    seeds 1 to 6 passed, 100,359 to 101,112 core cycles each
    LOCKSTEP PASS

The shift mode's flat timing passed at every corner as well (setup +355.4 ps,
hold +9.5 ps at FF). In the sign-off runs, the partition gave setup
+23.2 ps, hold +9.0 ps, IR drop 0.643%, 23.23 mW, mutants 30 of 30 and 19 of
20 and line and branch coverage of 99.41% and 95.85%; the top gave setup
+75.1 ps, hold +9.1 ps, IR drop 1.112%, 303.81 mW with each partition at its
own run's 23.23 mW, mutants 26 of 30 and 17 of 20, coverage of 99.53% and
96.51%, and 13 of 13 planted faults caught.

Hand-off
--------

``make handoff`` wrote and checked ten views of each level from the
release layouts (``ffbr_port: 10 views, 0 failed``, ``ffbr_top: 10 views, 0
failed``). Each timing view was written in a session with its corner alone,
from constraints without the port driver.

Not run in the release: CI's ``make test``, which passed 27 of 27 steps in a
clean clone of fbd9347, whose sources equal the release commit's but for the
record (``README.rst``, Building and testing).
