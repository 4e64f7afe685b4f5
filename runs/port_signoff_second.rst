Partition: second whole sign-off run
====================================

The first whole run (``runs/port_signoff_first.rst``) left seven checks
failing. Their causes were fixed as follows, and the partition was rebuilt
as run L (``make PORT=build/flowfix route-port``, 8 threads, flow of
0f7f741, RTL of 7456355):

=====================  ====================================================================
check                  fix
=====================  ====================================================================
gatesim                The synchronized reset gates the enables of the two-port memories.
structure, crossings   Lockup latches and the unread parity pin allowed with their reasons;
                       thirteen crossing entries cover all 863 crossings.
electrical             Placement buffers every input port and keeps those buffers.
slack                  The hold repair loads the shift constraints as a second mode.
ir                     M5 straps at 1.08 um over the memories, tied to M6.
record                 ``runs/signoff.csv`` written with ``--record``.
=====================  ====================================================================

The run::

    signoff run signoff/ffbr_port.toml -D layout=build/flowfix -D stage=route -j 8 --record

took 21 minutes and ended::

    SIGNOFF FAIL ffbr_port (not signed off): 27 passed; failed: gatesim, record

Both failures were pending rows under which nothing failed any more::

    fail pending/*: nothing fails under the pending row ffbr_port:gatesim: remove the row
    fail pending/*: nothing fails under the pending row ffbr_port:record: remove the row

so the rows were removed and the run was repeated without ``--record``.

===========================  ===================  ===================  ==================
figure                       first run            second run           limit
===========================  ===================  ===================  ==================
setup slack, SS              +18.2 ps             +17.0 ps             0
hold slack, FF, func         +9.8 ps              +8.4 ps              0
hold slack, FF, shift        -49.4 ps             +8.4 ps              0
core clock latency           209 ps               208 ps               590 ps with trunk
core clock skew              27.5 ps              15.1 ps              80 ps
IR drop, VSS                 1.045%               0.635%               1.0%
inputs without a buffer      17                   0                    0
router violations            0                    0                    0
power under the workload     26.4 mW              26.5 mW              none
===========================  ===================  ===================  ==================

The memories have typical views only, so their paths, power and drop are
estimates.

The repeated run, with no pending row and the recorded figures, took 22
minutes and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 29 applicable checks passed: lock, design, size, structure, placement,
bench, crossings, grid, coverage, parasitics, electrical, slack, corners,
LVS, equivalence, exceptions, constraints, clocks, SDC, macros, the RTL check,
DRC, gate-level runs, power, IR drop, mutants, goals and the record. ASAP7 has
no antenna rules, and nothing is frozen, rebuilt or faulted at this level.
The partition is therefore signed off on the layout of run L. Flat timing
across the hierarchy, which the command does not judge, waits for the top's
routed layout.
