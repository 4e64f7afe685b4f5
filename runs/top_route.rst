Top clock tree and routing on the routed partition
==================================================

The top was taken from synthesis to GDS on the abstract of the routed
partition of run H, on 4 threads, with

.. code-block:: text

   make route-top TOP=build/topcts/top PORT=build/flow3 PORT_ABSTRACT=route

which runs ``abstract-routed-port``, the top's floorplan, grid and placement
(run I in ``runs/README.rst``), ``cts-top`` (run J) and ``route-top`` (run K).
The partition itself was not rebuilt. Setup is taken at the slow corner and
hold at the fast one, both loaded in one session from the clock tree on.
Insertion is the rising arrival with the 5% derates, late for the slow corner
and early for the fast one, at each partition's ``core_clk`` pin.

====================  ========  ========  =========  =================  ===========  ========  ==========
stage                 WNS (ps)  TNS (ps)  hold (ps)  core_clk at the    pin spread   overflow  wall time
                                          at FF      partition pins     at SS (ps)
                                                     at SS (ps)
====================  ========  ========  =========  =================  ===========  ========  ==========
placement (I)         +113.2    0.0       not timed  ideal              ideal        not run   32 s
tree, before repair   -248.5    -248.5    -104.0     332.7 to 361.3     28.6         not run   22 s
tree, repaired (J)    +73.2     0.0       +10.2      332.7 to 361.3     28.6         not run   included
global route          +69.6     0.0       +10.0      330.9 to 379.3     48.3         0         included
routed, extracted     +63.6     0.0       +4.8       285.7 to 302.4     16.7         0         193 s
====================  ========  ========  =========  =================  ===========  ========  ==========

The placement time includes synthesis, and the routed row's time includes
global routing and the GDS. At the fast corner the routed pins lie at 186.2 to 202.0 ps (spread
15.8 ps), and ``ring_clk`` reaches the partition pins at 255.1 to 267.6 ps at
the slow corner. The global route figures rest on the estimate from the global
routes, which prices the trunk on the layers that it will take, and the spread
narrows again once the wires are extracted.

Routed abstract
---------------

``abstract-routed-port`` writes the partition's LEF and its three timing views
from ``build/flow3/route.odb`` into ``build/topcts/top/partition``, each view
in a session with its corner alone, on extracted wires and with the clocks
propagated through the partition's trees. ``make abstract-port`` is unchanged.
The views give the top the insertion of the partition's core tree as its
earliest and latest clock tree path. Without the port driver that the
partition's own runs put on ``core_clk``, it is lower than in run H:

======  =========================  =========================
view    earliest path (ps)         latest path (ps)
======  =========================  =========================
slow    132.4 to 164.2             191.6 to 223.3
typ     100.4 to 123.6             147.2 to 170.4
fast    82.8 to 99.9               122.5 to 140.2
======  =========================  =========================

Each range runs over the table's input slews. With the routed pins at up to
302.4 ps, the latest partition register is at about 525 ps at the slow corner,
inside the 590 ps limit.

Clock structure
---------------

The tree builder takes ``core_clk`` and ``ring_clk`` from the west edge, with
the eight partition pins as sinks that carry the insertion from the views, so
the switch's registers are balanced against the partitions' registers.
``flow/ffbr_top/cts.tcl`` departs from the stock tree in two places.

The rx and tx clocks get no tree. The first tree gave each a buffer, which
could only stand in the switch band, so each clock ran 190 um from the outer
edge to the band and back, with 122.9 ps of latency and an 80.7 ps slew at the
partition pin. The partitions' ``rx_clk`` and ``tx_clk`` pins are now taken
off while the trees are built, and each clock runs 2 um from its pin.

The 32 clock pins of the reorder buffers are taken off before the tree and each
gets a buffer at the pin, driven from the parent of the nearest register leaf
of the switch gate's branch. They come late, at 549.8 to 661.4 ps after the
tree, against 546.8 to 595.1 ps at the switch's registers. Two other ways were
tried on the same placement and not kept:

=======================================  =================  ==================  ============
memory clock pins                        memory pins at     partition pins at   hold buffers
                                         SS (ps)            SS (ps)             after tree
=======================================  =================  ==================  ============
own buffer at the pin (kept)             549.8 to 661.4     332.7 to 361.3      2,739
own buffer beside the leaf buffer        554.8 to 704.5     332.7 to 361.3      2,626
left on the net for the tree builder     559.4 to 619.1     369.8 to 397.8      1,183
=======================================  =================  ==================  ============

At the pin, the buffer's input wire from the parent took 143.5 ps. Beside the
leaf, the output wire to the memory took 108.0 ps with a 246 ps slew, since
the nearest leaf often stands on the far side of the memory and the wire goes
round it. Left to the tree builder, the pins came close to the registers and
needed half the hold buffers, but the whole tree moved 40 ps later, which would
put the latest partition register at about 620 ps, over the 590 ps limit.

Paths after the tree
--------------------

Before repair 1,096 endpoints missed hold at the fast corner. 708 were inputs
of the reorder buffers, late clocked as above, and 329 were write bus
registers that capture ``band_out``. The partition's ``band_out`` registers sit
early in its tree, while the tree builder balanced the partition on its latest
path, which is the ungated configuration queue of the ring node:

.. code-block:: text

   u_band_switch.g_output[3].u_buffer_a.u_ram/ren_in (fakeregfile_128x64)  509.8  405.8 -104.0 (VIOLATED)
   u_band_switch.g_bus[1].u_bus.gather_data[185]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  376.5  342.7  -33.8 (VIOLATED)

The one setup miss was the enable of output 3's clock gate, clocked 207 ps
ahead of the last register (CTS-0927), which repair closed:

.. code-block:: text

   u_band_switch.g_output[3].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1022.2 1270.7 -248.5 (VIOLATED)

Hold repair added 3,252 buffers in all stages, 271.7 um2 or 6.0% of the top's
4,516.9 um2 of standard cells, inside the 10% limit.

Detailed routing
----------------

The first global route had no overflow, with its tightest area at (328.3,
103.7) um at 116% of what detailed routing can fill and 0.3% of the die over
100%. The incremental route after repair started from an overflow of 1,241
and did not print where it ended, so detailed routing started without a
confirmed zero. The router stopped after its fourth round with 1,995
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1995.
   [WARNING DRT-9910] 1995 violations are left after 4 rounds; this layout does not close.
   router violations: 1995

Of these, 1,666 are on M4 and 1,143 touch VDD or VSS. They gather at the pin
edges of the reorder buffers, most at output 7 (286 at its two buffers) and
outputs 4 and 5, where the memories' M4 pins are reached and where most of
the hold buffers stand. Many are corner and end-of-line spacing between a
signal wire and a supply shape on M4 at a memory's pin edge. The
partition, whose memories have 2 um halos, routed clean. The cause is not yet
settled, and the routed database is not a result: the clock figures of the
routed row are sound, but the layout is not clean.

GDS
---

``flow/common/merge_gds.py`` now takes a block's LEF and GDS (``--lef``,
``--gds``). It merged ``build/flow3/ffbr_port.gds`` into each of the eight
partition cells, with the library cells that the partition's GDS carries
skipped so that none is drawn twice, and the reorder buffers as empty cells
(``build/topcts/top/ffbr_top.gds``). KLayout warned that the DEF's units differ
from its reader's grid.

Not run or open
---------------

- The router violations above, and the overflow after repair.
- The memory clock pins, 60 to 70 ps later than the registers, and the
  ``band_out`` hold padding that comes from balancing on the partition's
  latest path.
- The top registers' insertion was read only after the tree (546.8 to
  595.1 ps at the slow corner with derates), not after routing.
- Sign-off, the DRC and LVS decks, flat timing with the partition's own
  parasitics, the shift mode, the typical corner and equivalence of the top's
  netlist were not run. The timing rests on the partition's abstract and is an
  estimate.
