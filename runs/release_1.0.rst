Release 1.0
===========

Release 1.0 is commit 91c0bde. It was run in a fresh clone beside the
working checkout, with ``build/`` linked to a new empty folder, by these
steps in order::

    make signoff
    make handoff
    make pin-order
    signoff run signoff/ffbr_port.toml --release -j 8
    signoff run signoff/ffbr_top.toml --release -j 8

The run started at 23:54:35 UTC and ended at 01:48:07 UTC, 1 h 53 min in
all, on this machine's 15 cores. Every step passed, and each level's release
run gave SIGNOFF PASS with nothing in ``signoff/pending``.

======================  ==========  ==========================================
step                    wall time   last line
======================  ==========  ==========================================
``make signoff``        4,014 s     ``21 passed, 0 failed``
``make handoff``        53 s        ``ffbr_top: 10 views, 0 failed``
``make pin-order``      1 s         ``both pin orders equal their copies in
                                    doc/``
partition, release      1,071 s     ``SIGNOFF PASS ffbr_port: 29 passed``
top, release            1,673 s     ``SIGNOFF PASS ffbr_top: 30 passed``
======================  ==========  ==========================================

The last lines of the two release runs::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ffbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` built both levels from the RTL, ran the sign-off command
whole on each and then the project's own checks. Its steps::

    build-port               passed in 217 s
    build-top                passed in 305 s
    signoff-port             passed in 1062 s
    signoff-top              passed in 2027 s
    check-layout-port        passed in 4 s
    check-layout-top         passed in 6 s
    flat-timing              passed in 254 s
    idle-ratio-port          passed in 65 s
    idle-ratio-top           passed in 52 s
    check-scan-shift         passed in 2 s
    check-scan-shift-top     passed in 3 s
    check-unknown            passed in 2 s
    ...                      (nine planted-fault tests, 1 to 5 s each, all passed)
    21 passed, 0 failed

The layouts that it built are the same files as those of runs V and AB of
``runs/README.rst``: the partition's ``route.def`` has sha256
3c8a9bf550b26593... and the top's ``eco.def`` 861de34d1d656bd7..., the
values named in ``doc/ffbr_port_pins.rst`` and ``doc/ffbr_top_pins.rst``.
The hand-off views equal those that ``make handoff`` wrote in the working
checkout from the same layouts, byte for byte, except the top's GDS, which
differs only in the date that KLayout writes into it.

Figures
-------

Every figure is from this run. The release runs gave the same figures as the
whole runs of ``make signoff``, and the record check held both to
``runs/signoff.csv``.

=============================  ===================  ===================  =================
figure                         partition            top                  limit
=============================  ===================  ===================  =================
setup slack, SS                +9.3 ps              +73.9 ps             0
hold slack, FF                 +9.9 ps              +13.6 ps             0
core clock latency, skew       213.9 ps, 20.5 ps    502.4 ps, 38.2 ps    see flat timing
IR drop                        0.705%               1.33%                shares 1.0%, 1.5%
die area                       14,245 um2           150,997 um2          goals
mutants, control mutants       96.7%, 95.0%         93.3%, 75.0%         85%, 70%
lines, branches covered        99.6%, 99.2%         99.7%, 99.2%         90%
power under the workload       27.8 mW              340.3 mW             none
=============================  ===================  ===================  =================

The project's checks in ``make signoff``::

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

Flat timing gave setup +13.2 ps at SS and hold +10.1 ps at FF in both modes,
575.6 ps of core insertion at SS (limit 590), and 68.8 ps of skew across the
hierarchy and 19.7 ps inside a partition (limits 100 and 80). The scan shift
passed all 12 chains of the partition alone and all 104 from the top's pins,
and the four-state check 59 of 59 items.

Hand-off views
--------------

``make handoff`` wrote ten views of each level and checked each::

    PASS ffbr_port.lef: 235 signal pins, VDD, VSS and obstructions
    PASS ffbr_port_pg.v: 248328 instances, 248328 VDD connections
    PASS ffbr_port.spef: 45169 nets
    PASS ffbr_top.gds: top cell ffbr_top, 264 cells
    PASS ffbr_top.lef: 809 signal pins, VDD, VSS and obstructions
    PASS ffbr_top_slow.lib: cell ffbr_top, 1756 timing groups
    PASS ffbr_top_pg.v: 504852 instances, 504852 VDD connections
    PASS ffbr_top.spef: 33405 nets
    PASS ffbr_top_func.sdc: 18 clocks
    ffbr_top: 10 views, 0 failed

Not checked
-----------

The hand-off views are checked for presence and content, not used: no chip
netlist was timed with the timing models, and no chip LVS read the netlists
with supplies. The views' SPEF is the flow's extraction, which holds 11.1%
more wire capacitance in the partition and 6.5% more in the top than the
sign-off command's own extraction of the same layouts (30.46 against 27.41 pF,
and 78.30 against 73.53 pF). The memories have typical views only, so their
timing, power and IR-drop figures are estimates.
