Top: second whole sign-off run
==============================

Run T is the top rebuilt with the fixes of its first whole run
(``runs/top_signoff_first.rst``) on the abstract of run S, the partition that
signed off in ``runs/port_signoff_fourth.rst``::

    make eco-top spef-top TOP=build/top8 PORT=build/port4 PORT_ABSTRACT=route
    signoff run signoff/ffbr_top.toml -D layout=build/top8 -D abstract=build/top8/partition \
        -D partition=build/port4 -D stage=eco -j 8 --record

The run took 35 minutes and ended::

    SIGNOFF FAIL ffbr_top (not signed off): 27 passed; failed: drc; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================  ==================
figure                     first run (R)       this run (T)        limit
=========================  ==================  ==================  ==================
setup slack, SS            +94.8 ps            +61.8 ps            0
hold slack, FF             +7.0 ps             +9.1 ps             0
core clock latency         485.5 ps            496.6 ps            590 ps
core clock skew            32.9 ps             27.8 ps             100 ps
IR drop                    2.23%               1.32%               1.5% (share)
power under the workload   340.0 mW            340.1 mW            none
mutants, control mutants   90.0%, 70.0%        90.0%, 70.0%        bench's bars
lines, branches covered    99.7%, 99.2%        99.7%, 99.2%        90%
DRC markers                2,693               28,523              0
checks failed              7                   1, and 1 open       0
=========================  ==================  ==================  ==================

Latency and skew are the command's, over the top's own registers; the flat
figures across the hierarchy come from ``make flat-timing`` (insertion 565.7
ps, skew 66.4 ps). The power counts each partition with its own run's power,
and the memories have typical views only, so paths, power and drop through
them are estimates.

Crossings, constrained, exceptions, the slew limits and IR drop now pass. The
electrical check's port buffer item stays open under its 'tool:' row in
``signoff/pending``: the 264 tx ports are bare wires from partition pins, and
``make check-port-buffers`` finds every port of the top either buffered or a
bare wire to one partition pin.

DRC
---

The width faults on M6 and M7 are gone, and one rule is left::

    fail rule/V6.S.1-2-3: 28523 of 'Min. spacing between V6 : 45nm' at (232.47, 133.69) in ffbr_top, ...

The markers lie in the switch band, in the via stacks from the band's M5
straps to the M8 straps, whose V6 cuts stand at the grid tool's default pitch.
The stacks from M5 to M8, in the band and on the reorder buffers, now take the
cut pitch of 0.078 um that the partitions' M6 to M7 vias already had.
That change was built as run U (``make eco-top spef-top TOP=build/top9
PORT=build/port4 PORT_ABSTRACT=route``) and judged by the checks that the grid
touches::

    signoff run signoff/ffbr_top.toml -D layout=build/top9 -D abstract=build/top9/partition \
        -D partition=build/port4 -D stage=eco --only drc,routing,grid,lvs,ir --out build/signoff_top9 -j 8

Grid, routing, LVS and DRC passed, and the DRC item's only fault was the
pending row itself::

    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ffbr_top:drc:rule/V6.S.1-2-3: remove the row

so the row was removed. The IR drop of that run passed too, but an ``--only``
run leaves the partitions' own power out (118 mW in place of 340 mW), so it
is not taken as a figure. The whole run was not repeated on run U, whose flow
gives setup +90.3 ps, hold +8.8 ps and hold buffers of 6.28% of the top's cell
area.
