Top: clean routing, scan chains and the hold ECO
================================================

Run K (``runs/top_route.rst``) left 1,995 router violations at the reorder
buffers' pin edges. The top was taken to GDS again on the abstract of the
routed partition of run M, with

.. code-block:: text

   make eco-top spef-top PORT_ABSTRACT=route

which runs the partition's routed abstract, the top's synthesis, floorplan,
placement, scan stitching (``scan-top``), clock trees, routing and the new
ECO stage (``eco-top``) that repairs hold on the extracted routed database.
Each step below is one run of that command on 4 threads; runs N to R are rows
of ``runs/README.rst``.

Router violations
-----------------

Three causes were found one after the other, each from the router's report.

Global-route repair put 6,653 buffers into the switch band (RSZ-9972: nets
into or over blocks that need sharper edges). That is the layout tool's
crosstalk buffering, which no limit of the specification asks for, and a hook
in ``tools/hooks/`` turns it off at the top's route stage. The violations fell
from 1,468 to 1,261.

Of the rest, 1,177 were on M4 within 0.3 um of a memory's pin edge, almost all
at the three west-facing buffers of outputs 1, 5 and 6. The memories' pins are
24 nm squares whose rows lie 24 nm from the M4 supply rails, which start 48 nm
inside the edge. Where an M5 track crossed the pins within 10 nm of the edge,
the router dropped its vias there, and their M4 enclosure met the rails:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:_06788_ net:VDD
       bbox = (45.1280, 106.3200) - (45.1450, 106.3200) on Layer M4

The west-facing buffers now stand so that the nearest M5 track passes 8 nm
outside the pin edge, as at the partition's memories, and the halos are 2.16
um. That left 0 violations on the first try, but later runs with other clock
trees left 24 to 26 at the east-facing buffers of outputs 0, 1 and 4. Those
lay under the band's M5 straps, which crossed the memories 0.3 to 0.5 um from
their pin edge and put M4 to M5 vias on the rails there. The memories now get
straps of their own, 1.7 um or more from either edge, and the band's straps
stop at the halos. A round that takes up the wires of the nets in the
router's report and routes them again, up to three times, stays in the route
and ECO stages for the leftovers; it was not needed in the final run.

Scan chains and hold
--------------------

The top's 5,532 scan flops were stitched into 8 chains of 688 to 692 flops
(``flow/ffbr_top/scan.tcl`` with the stitching shared with the partition in
``flow/common/scan_stitch.tcl``), one lockup latch where chain 96 passes from
the ring to the core clock. The shift mode then joined the hold repair, and
the hold buffers rose over the top's 10% limit. The tree had been built with
``-max_skew 50`` and the layout tool spent that skew on purpose; with
``-max_skew 25 -useful_skew 0`` it fell, but the repair on global routes still
padded paths that met once routed, since the global routes' estimate put the
memory clock pins 20 to 40 ps later than extraction did. Hold is now repaired
after the clock tree and again on the extracted routed database in the ECO
stage, and not on global routes.

====  ================================  ========  ========  =========  =====  =============
run   change                            WNS (ps)  hold      hold       DRC    hold buffers
                                                  (ps, FF)  shift                (share of
                                                            (ps, FF)             cell area)
====  ================================  ========  ========  =========  =====  =============
K     as in ``runs/top_route.rst``      +63.6     +4.8      not run    1,995  3,252 (6.0%)
N     no crosstalk buffering, pin       +29.3     +16.2     not run    0      4,035 (8.2%)
      edges on the track grid
O     top scan chains, shift mode in    +4.0      +9.4      +9.4       0      7,254 (13.4%)
      the repair
P     tree without skew on purpose      +16.5     +8.2      +8.2       124    5,265 (10.2%)
Q     hold on extracted wires (ECO),    +82.2     +7.9      +7.9       0      2,750 (5.5%)
      memory straps of their own
R     swap-busy register, top           +87.8     +8.4      +8.4       0      2,337 (4.6%)
      exceptions (final)
====  ================================  ========  ========  =========  =====  =============

Slack is the flow's own, on extracted wires, with the partition as its
abstract, so it is an estimate. The hold-buffer share is from
``make check-layout-top`` on the final DEF (buffers named ``hold*``, over the
top's standard-cell area). In run R the core clock reaches the partition pins
at 314.7 to 323.0 ps and the reorder buffers' clock pins at 495.4 to 516.4 ps
at SS.

Not run or open
---------------

- The rx and tx clocks still get no tree at the top: each runs 2 um from its
  pin to its partition.
- The east-facing buffers keep the positions that routed clean; their pin
  edges are not aligned to a rule.
