Release 1.1 ECO of the top
==========================

Release 1.1 adds the strobe supervision bits of STATUS and corrects the
strobe pipeline behind the switch's clock gate, as an ECO on the final
database of release 1.0's top (``build/ffbr_top/eco.odb``, DEF sha256
861de34d1d656bd7). The partition is not touched. The layout has no spare
cells, so this is an all-layer ECO that keeps every placed cell where it was
and adds cells in free sites, not a metal-only one. ``make eco-status`` runs
it: ``check-release-databases`` first refuses any start database whose DEF
differs from the sha256 in ``doc/ffbr_top_pins.rst``, the patched sources
are synthesized as release 1.0 was, and ``flow/ffbr_top/status_eco.tcl``
patches, places, clocks, stitches, routes and fills in 40 s of layout time.

The netlist patch (``flow/ffbr_top/status_patch.tcl``) finds every object by
query. At the switch's gate it adds the OR of the strobe pipeline to the
enable and an AND of the strobe's sample with the old enable. The thirteen
new registers and their logic are copied gate for gate from the synthesis of
the patched RTL by ``scripts/eco_cones.py``, back to registers that the
layout already has, found by their RTL names. One gate of the ring queue's
push decode takes the OR of data bits 1, 5 and 6 in place of bit 1, and the
read path of STATUS bits 5 and 6 gets an AND-OR in front of the two ring
output registers. No release cell is removed or changed.

Runs
----

=====  ==================================  =========  ========  ========  =============  =====  ======================
run    change                              cells      setup     hold      nets           DRC    verdicts
                                           added      (ps)      (ps)      rerouted
=====  ==================================  =========  ========  ========  =============  =====  ======================
AD     first patch, reusing the layout's   84         --        --        --             --     equiv and rtl FAIL on
       logic, without placement                                                                 4 registers
AE     the same, every gate copied         100        --        --        --             --     equiv and rtl PASS
AF     placed, clocked, stitched, routed   102        +52.3     +13.6     314            0      frozen FAIL (except
                                                                                                names), rest PASS
AG     gate also waits for the launch      114        +51.1     +13.7     see below      0      whole run, below
=====  ==================================  =========  ========  ========  =============  =====  ======================

Setup and hold are the sign-off command's for AF and the stage's own on its
extraction for AG; the whole run of AG is below.

AD. The first generator reused nets of the release layout whose function, by
random simulation and then by truth tables over their supports, equalled a
node of the new logic. Both formal checks found four registers whose next
state differed (``strobe_count[0]``, ``strobe_count[1]``, ``strobe_early``,
``strobe_missing``), while the generator's own comparison found none. The
cause was not traced further. Copying every gate (AE) took 16 more cells and
passed both checks, so the generator now copies every gate and reuses none.

AF. The first complete ECO, with 102 cells, passed every check that was run
except the frozen table, whose exceptions did not match the four new
synchronizer flops::

    FAIL  frozen       5 of 7 items passed, 146 s
            fail clock_tree: 4 changes: u_top_ctrl.u_status_sync.q[12]$_DFF_P_ (added), ...

The names were written as the check prints them. DRC took 1,892 s of the
run and passed.

AG. A review of the change found that the gate could close with the launch of
a taken strobe in its pipeline (E1 in ``doc/design_review.rst``). The enable
now also holds for the launch and the four column launch registers, six
inputs through two AND gates, an inverter and the OR. The stage gave:

========================================  ==========  ==========
figure                                    release     release
                                          1.0         1.1
========================================  ==========  ==========
setup, func at SS (stage's extraction)    +70.2 ps    +51.1 ps
hold, func at FF                          +13.7 ps    +13.7 ps
setup, new paths                          --          +51.1 ps
hold, new paths                           --          +21.9 ps
cells added, removed, resized, moved      --          114, 0, 0, 0
nets rerouted (pins changed, neighbours)  --          251 (93, 158)
fill cells changed                        --          632
hold buffers added                        --          0
router violations                         0           0
========================================  ==========  ==========

Setup was judged at global route: the patched nets on global routes gave
-267.4 ps at SS before repair, on the unbuffered new logic, and +50.5 ps
after ``repair_design`` and ``repair_timing`` of the patch's own cells and
nets. Hold was judged only after detailed routing and extraction, where no
end of a new path was under the 10 ps margin, so no hold buffer was added.

The worst setup path of the top is now the new one from ``frame_strobe``
through the sampling AND into ``u_band_switch.u_tracker.strobe``. Of the 114
cells, 104 are the patch's and 10 are buffers that repair added on the new
nets. Eight of the nine new core flops hang on ``clknet_leaf_29_core_clk`` and
``strobe_missing`` on ``clknet_leaf_21_core_clk``, each beside a register of
``u_top_ctrl`` on the ungated core clock, and the ring flops on
``clknet_leaf_7_ring_clk`` and ``clknet_leaf_13_ring_clk``
(``build/ffbr_top_eco/reports/eco_new_flops_clock.rpt`` gives each flop's
arrival against its neighbours). The top's
chains 96 to 103 hold 693, 689, 689, 689, 687, 687, 687 and 685 flops
(release 1.0: 687 seven times and 684), and no new flop ends a segment.

Not checked in the stage: the sign-off's own extraction, which the whole run
reads.
