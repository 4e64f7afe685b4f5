Constraints
===========

Each level has one constraint file per mode, and the two modes of a level share
a common file for derates, drivers, loads, port budgets and resets. Times are in
picoseconds and loads in femtofarads, the units of the ASAP7 libraries.

=========================  ==================================================================
file                       content
=========================  ==================================================================
``ffbr_port_func.sdc``     partition clocks, test pins at 0, link ports, crossings
``ffbr_port_shift.sdc``    partition clocks at 100 MHz, test pins at 1, link ports
``ffbr_port_common.sdc``   partition derates, drivers, loads, other port budgets, scan, resets
``ffbr_top_func.sdc``      top clocks, test pins at 0, link ports, crossings
``ffbr_top_shift.sdc``     top clocks at 100 MHz, test pins at 1, link ports
``ffbr_top_common.sdc``    top derates, drivers, loads, other port budgets, scan, resets
=========================  ==================================================================

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps. In shift
mode the tester drives every clock pin from one source at 100 MHz, so all clocks
of a level share one waveform there and a chain that passes from one domain to
the next is timed as a single-cycle path.

============  ===========  ============  =============  ============
clock         func period  shift period  setup margin   hold margin
============  ===========  ============  =============  ============
core_clk      833.3        10000         25.0           10.0
rx_clk        6666.7       10000         200.0          10.0
tx_clk        6666.7       10000         200.0          10.0
ring_clk      10000        10000         300.0          10.0
============  ===========  ============  =============  ============

At the top the rx and tx clocks are ``rx_clk_0`` to ``rx_clk_7`` and
``tx_clk_0`` to ``tx_clk_7``, one pair per beam.

Cell and net delays are derated by 5% early and late. The memories have a
single Liberty view for every corner, so their cell arcs are derated by 10%
instead.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.

Port budgets
------------

In the functional mode the rx and tx budgets of the specification hold at the
pins against their own link clock. The other budgets, and in shift mode all of
them, count from the mean clock arrival at the level's registers
(``at_mean_arrival``), so that the insertion delay of the level's own tree is
not charged to the port. Every minimum delay is 0, which counts hold at
the ports against the earliest possible launch.

=====================  ==========  ========  ========  ====================
ports                  clock       input     output    reference
=====================  ==========  ========  ========  ====================
rx_valid, rx_data      rx_clk      3000                pin (shift: mean)
tx_valid, tx_data      tx_clk                3000      pin (shift: mean)
band_in_*              core_clk    580                 mean arrival
band_out_*             core_clk              580       mean arrival
ring_in_*              ring_clk    7000                mean arrival
ring_out_*             ring_clk              7000      mean arrival
scan_in                core_clk    3000                mean arrival
scan_out               core_clk              3000      mean arrival
=====================  ==========  ========  ========  ====================

The top's budgets are those of the specification: 3000 on each beam's rx and tx
buses at the pins, 4000 each way on the ring and 420 on ``frame_strobe``.

Subband ports
~~~~~~~~~~~~~

A ``band_out`` word leaves a register in the partition and is captured by the
write bus register of the same column in the switch band, and a ``band_in``
sample comes the opposite way from the column's read section. Both are
single-cycle core paths of 833.3 ps, of which 25 ps is uncertainty. The
partition keeps 253 ps of each path (an external delay of 580 ps) and the top
gets the remaining 555 ps.

The partition's share covers the clock-to-output of the edge register (about
45 ps at the slow corner), an output buffer, up to 60 um of wire from the
transform's output stage to the south edge, and half of the partition's 60 ps
skew budget, which the mean arrival does not absorb. The top's share covers the
wire across the 10 um channel and into the switch band to the column's register,
the register's setup time, and the 20 ps of skew between the partition pins.
The top has the larger share because its register is the one that moves when
the switch band is laid out.

Ring ports
~~~~~~~~~~

A ring word passes from the output register of one node to the input register
of the next, in one ring period of 10000 ps. Each partition keeps 3000 ps
between its pin and its edge register on either side, which leaves 4000 ps for
the top's wire between neighbours, the same 4000 ps that the specification gives
the host at the top's pins. The partition's input delay is therefore the
sender's 3000 ps plus the top's 4000 ps, and its output delay the top's 4000 ps
plus the receiver's 3000 ps.

Scan ports
~~~~~~~~~~

In shift mode the scan inputs and outputs get 3000 ps each way, 30% of the
shift period, for the tester and the top's wiring to the west edge. The rest of
the period is the partition's, for the first and last flop of each chain. The
same budgets stand in the common file, so the functional mode has them too.
The timer still times a scan flop's scan input with ``scan_en`` at 0, so each
chain enters and leaves the partition through an AND gate with ``scan_en``.
With ``scan_en`` at 0 the gates hold both chain ends at 0, the budgets time no
path in the functional mode, and ``scan_out`` reads 0 there as in the RTL. At the top the
scan inputs reach the partitions' pins, where the sign-off constraint check
wants an input delay in every mode.

Test pins
---------

``scan_en`` and ``test_mode`` are static. The functional mode holds both at 0
and the shift mode holds both at 1 by case analysis. In shift mode
``test_mode`` opens the root clock gates and keeps the reset synchronizers
inactive.

Exceptions
----------

Every exception in the files has its reason written above it. The partition's
bounds on its scan hops between the link and ring clocks act where its own
timing cannot see them, in flat timing across the hierarchy, which repeats the
partition's functional crossing constraints for every beam.

Flat timing adds one exception of its own in the shift mode,
``set_false_path -hold`` to the D pin of every scan flop inside the
partitions. ``scan_en`` holds every scan flop's SE at 1 while shifting, so no
flop takes its D input, and the cells' hold arc on D has no condition on SE.
Inside a partition the functional paths cross between its link, ring and core
domains, which the tester drives from one source. The partition alone meets
their hold since its clock pins are balanced, but flat the link clocks enter
from the outer edge and the core clock through the top's trunk, and they
missed hold by up to 157 ps. The scan stage's check traces every scan flop's
SE to ``scan_en``.

========================================  ======  ==========================================
exception                                 mode    reason
========================================  ======  ==========================================
``set_max_delay 833.3`` between each      func    The clocks are asynchronous. Every crossing
pair of asynchronous clocks, with                 passes a two-flop synchronizer with Gray
``-ignore_clock_latency``                         pointers or a qualified data word. One core
                                                  period, the shorter period of every pair,
                                                  keeps the bits of a pointer, and data ahead of
                                                  its request, within one capture cycle.
``set_false_path -hold`` on the same      func    Hold has no meaning between unrelated edges.
pairs
``set_max_delay`` from each reset pin,    both    Each reset asserts asynchronously at its
one period of its own clock, with                 synchronizer's clear pins and is released
``-ignore_clock_latency``                         through two flops.
``set_false_path -hold`` from each        both    As above.
reset pin
top: ``set_max_delay 633.3`` with         both    The core reset's bound of one period runs from
``-ignore_clock_latency`` from                    the top's pin to the synchronizers inside each
``core_rst_n`` to each partition's                partition. A partition's timing view folds its
``core_rst_n`` pin                                own part into a check against its clock latency,
                                                  which let the top's part take 715 ps where flat
                                                  timing left 698. The top's part therefore ends
                                                  200 ps sooner, the partition's share, whose
                                                  own path takes 162 ps at SS.
``set_case_analysis`` on ``scan_en`` and  both    Static test pins.
``test_mode``
partition: the same bound and hold cut    func    No functional path joins the link clocks to
from ``ring_clk`` to ``rx_clk`` and               the ring clock. The only paths between them
from ``tx_clk`` to ``ring_clk``                   are scan hops through lockup latches, which
                                                  the shift mode times. Flat, they missed hold
                                                  by up to 146 ps, since at the top the link
                                                  clocks enter from the outer edge and the ring
                                                  clock through the top's tree.
top: ``set_max_delay 10000`` with         func    The chains never shift in this mode:
``-ignore_clock_latency`` from                    ``scan_en`` holds every chain end at 0, at the
``scan_in*`` and to ``scan_out*``, and            top and inside each partition, whose timing
``set_false_path -hold`` on the same              view keeps its chain ends' arcs for the shift
                                                  mode. The paths cross to the partitions'
                                                  clocks and are bounded by one shift period.
========================================  ======  ==========================================

The partition's crossing pairs are rx to core and back, core to tx and back,
and ring to core and back. The top has only ring to core and back, in its own
ring node; its rx and tx clocks reach registers only inside the partitions.

Timing views
------------

The partition's timing views for the top are written from a copy of
``ffbr_port_func.sdc`` and ``ffbr_port_common.sdc`` without the
``set_driving_cell`` line, which the timing model would otherwise add to every
arc of the clock ports, and without the case analysis on ``scan_en``, so that
the chain ends keep their arcs for the top's shift mode. The copy is made in
the build folder at each abstract run, and the run fails if a driver or the
case analysis is still set in it.

Checks
------

Before placement the flow reads each mode's file for the partition on the
floorplanned netlist, with the scan flops in place. A query that matches
nothing is an error, and so is an endpoint without a timing check, an unclocked
register or a combinational loop (``flow/common/check_constraints.tcl``).
