Power recovery of release 1.2
=============================

Release 1.1's breakdown (``runs/power_baseline.rst``) put 56% of a
partition's standard-cell power and 45% of the top's in the clock tree and the
register clock pins, and 0.2% in leakage. Release 1.2 therefore gates the
clocks of register groups that load in a minority of cycles, builds the tree
below the new gates so that their registers keep the tree depth of the
others, and recovers power after routing on paths with slack. This record
covers the runs that decided each step. The runs of the tree and the top were
made in scratch copies of the repository with intermediate versions of the
clock tree and recovery scripts, which are not kept; their figures come from
the logs of those runs. The release run (``runs/release_1.2.rst``) gives the
final figures.

Gated groups
------------

The breakdown's register groups, ranked by clock-pin power and load share,
pointed at the sample-rate staging of the analysis bank, the transform
stores, samples and holds of fft20 and ifft20, the synthesis bank's held
results, the MAC result registers, the coefficient staging and the async
FIFO storage. Each group's gate is a ``clock_gate`` instance with its test
enable on ``test_mode``, and its enable is the OR of the group's load terms
with its synchronous reset, taken from registers. The partition has 125 new
gates over 4,943 of its 8,015 registers, and 10 new registers (the transform
engines' five-cycle activity record). Sticky and status bits, synchronizers,
the FIFO pointers, the ring handshake and the strobe capture register stay on
ungated clocks. Nothing was added to the MAC accumulate loop or to a memory
pin.

The top's switch had 45 gates over its read sections, write buses, column
copies and tracker latches in a first form, which the two top runs below
took out again.

Clock tree below the gates
--------------------------

Figures are the core clock's latency at SS over the partition's registers
at the clock tree stage, from ``cts_latency.rpt``, on the placement estimate.

=====================================================  ===============  =======
tree                                                   latency (ps)     skew
=====================================================  ===============  =======
release 1.1, root gates only                           208.8 to 262.0   53.2
one tree for each gate, then each leaf net given a     236.3 to 506.3   270.0
copy of the gate on the nearest net above a leaf
copies driven in threes from nets two levels above     232.7 to 307.8   75.1
the registers
the same, drivers at their source nets                 230.7 to 425.0   194.3
copies on nets above leaf buffers, at most two a net   237.8 to 521.9   284.0
drivers at the depth of the leaf buffers' parents,     197.7 to 289.1   91.4
root buffers taken out
gates copied for clusters of 40 registers before the   206.2 to 262.5   56.2
tree (kept)
the same with ICGx4 copies for 48 registers            208.2 to 284.8   76.7
=====================================================  ===============  =======

Taking one gate's tree apart after the tree was built always left the net
above overloaded or the driver far from its copies: at 506 ps, 22 copies with
5.9 fF clock pins hung on one BUFx8; at 425 ps the drivers sat at their source
and drove 20 um of wire each. The routed partition of the depth-matched form
ended at 174.2 to 284.2 ps with 110.0 ps of skew, against 193.2 to 246.0 and
52.8 in release 1.1. Copying each gate for clusters of at most 40 of its
registers before the tree lets the tree builder balance the copies as sinks;
176 of the 187 gates then drive their registers with no buffer below them.
ICGx4 copies cut 43 um2 but came out 22 ps later, so ICGx8DC stays.

One routed partition of the depth-matched form, with the RVT recovery below,
took 17.385 mW of standard-cell power under the workload at TT against release
1.1's 24.389 mW, 28.7% less, with clock tree buffers at 2.854 mW (4.786 mW in
release 1.1), gates at 0.776 mW and register clock pins and internal power at
5.784 mW (11.627 mW). Its idle ratio was 2.36%.

The top's switch
----------------

Both forms of the top's own gates failed timing:

- Gates copied for clusters before the tree, as in the partition: the write
  buses' ``gather_data`` registers were clocked at 499.5 ps against 569.3 ps
  for ``bus_phase``, which feeds them, and the top's setup after its ECO
  stage ended at -17.1 ps with three hold buffers (108 ps) on the path.
- One tree for each gate: the top met setup (+29.5 ps) and hold (+12.4 ps) on
  its own, but flat timing with the partition gave setup -106.0 ps at SS and
  hold -93.5 ps, and 618.6 ps of insertion at the read sections' registers
  against 590 ps.

The top therefore keeps release 1.1's clocking, and its power falls only by
the recovery below.

Power recovery
--------------

The layout tool's own recovery, ``repair_timing -recover_power 100``, resized
no cell on the routed partition, with or without ``set_opt_config
-spend_slack 1`` or ``-area_per_power 1`` (67.33 mW at SS with default
activity before and after). The recovery in ``flow/common/recover_power.tcl``
was written instead:

=====================================================  ========  ============
form                                                   changes   worst slack
=====================================================  ========  ============
LVT and SLVT to RVT above 60 ps, one by one            3,309     -3.4 ps
the same, changes on paths below the old worst slack   3,302     +8.4 ps
given back
one size down or to RVT, all at once, given back per   2,029     -14.7 ps
cell below 35 ps
the same, never to a cell whose inputs load more       657       +11.4 ps
(kept)
=====================================================  ========  ============

The first RVT form cut default-activity power at SS from 67.37 to 66.68 mW on
the partition. The -14.7 ps path had no changed cell on it: XOR2x1 loads its
inputs more than XOR2x2, so downsizing side loads slowed it. The kept form
never chooses a cell whose inputs load more, and gives back every change on a
path that ends below 35 ps, since the global routes' estimate ran up to 27 ps
ahead of extraction on the top's long nets. The last row ran on a partition
that the first RVT form had already recovered.
