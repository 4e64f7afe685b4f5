Partition: first whole sign-off run
===================================

The routed partition of run H (RTL of 83c5fdb, ``make PORT=build/flow3
route-port``) went through the whole sign-off command once::

    signoff run signoff/ffbr_port.toml -D layout=build/flow3 -D stage=route -j 8

It took 19 minutes on 8 jobs and ended::

    SIGNOFF FAIL ffbr_port (not signed off): 22 passed; failed: gatesim, structure,
    crossings, ir, slack, electrical, record

Lock, design, size, placement, bench, grid, coverage, equivalence, the RTL
check, LVS, DRC, routing (0 violations), parasitics, corners, exceptions,
constraints, clocks, the SDC, macros, power and mutants passed. The misses
are listed in ``signoff/pending`` and are the next work.

=====================  ============================================================================
check                  what failed and the cause
=====================  ============================================================================
gatesim                Every run fails from an all-ones start: ``fakeregfile_64x64: read and write
                       of address 63 in one cycle``. The store's enable registers held 1 until the
                       first edge in reset. The synchronized reset now gates the enables of the
                       coefficient store and the reorder buffers (7456355); not yet rerun.
structure              ``scan_lockup_0_0`` to ``scan_lockup_0_2`` are not listed as latches, and
                       ``band_in_parity`` is read nowhere since the switch applies the parity.
crossings              863 crossings have no ``[[crossing]]`` entry yet; the command's drafts are
                       in its ``crossings/unlisted.toml``.
electrical             17 input ports reach logic without a buffer.
slack                  Shift-mode hold: ``-0.049428 ns ... u_port_ctrl.tx_side_run to
                       u_port_ctrl.u_tx_running_sync.stage_1; 83 of 16227 endpoints miss``. Hold
                       was repaired in the functional mode only.
ir                     ``drop/VSS: 1.0453 % (at most 1), 7.32 mV at u_coef_store.u_coef_ram.u_ram``.
record                 No ``runs/signoff.csv`` yet.
=====================  ============================================================================

=============================  ===========  ================================
figure                         value        limit
=============================  ===========  ================================
setup slack, func, SS          +18.2 ps     0
hold slack, func, FF           +9.8 ps      0
hold slack, shift, FF          -49.4 ps     0
clock latency (core)           209 ps       590 ps with the top's trunk
clock skew                     27.5 ps      80 ps
IR drop, VSS                   1.045%       1.0% (the partition's share)
power, workload                26.4 mW      of which memories 13.6 mW
cells after synthesis          38,927       1.5 x 56,000
utilization                    54.7%        54%
=============================  ===========  ================================

The memories have typical views only, so their paths, power and drop are
estimates.
