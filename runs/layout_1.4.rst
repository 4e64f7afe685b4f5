Layouts of release 1.4
======================

Release 1.4's RTL mends three defects (``doc/design_review.rst``, D1 to D3),
so both levels were laid out again with ``make signoff``'s build steps, each
followed by ``make flat-timing`` and the layout checks. All runs used 8
threads. The run table (``runs/README.rst``) gives them as AX to BC.

Strobe path (AX, AY)
--------------------

The first layout of the mended RTL (48624ed, run AX) met the top's own timing
by the flow's figures, but flat timing failed one check::

    FAIL func SS setup slack -18.6 ps at u_band_switch.u_tracker.strobe$_DFF_P_/D (limit >= 0)

The path runs from ``frame_strobe`` through its port buffer and one AND gate
to the strobe register. The clock-tree and route stages' hold repairs had put
eight buffers behind the AND gate, six at the tree stage and two at routing.
On extracted wires in the ECO session the path had +68.6 ps of hold at FF and
-1.4 ps of setup at SS, so at least five of the eight were more than FF hold
needs. The top's ECO stage now measures the path on extracted wires before
its repairs, takes buffers off at the register end while FF hold in both
modes keeps 30 ps, and keeps every net of the path out of its own hold
repair (commit e4edd77, run AY)::

    strobe path: hold 68.6 ps, setup -1.4 ps, 8 hold buffers, 2 to remove
    strobe path after the ECO: hold 37.0 ps, setup 73.0 ps
    flat timing: 70 passed, 0 failed

The first try measured the path on an extraction without ``-for_timing``,
which read its hold as +107.0 ps, took off six buffers and left hold at -8.4
ps. The stage now extracts with ``-for_timing`` for this measure, as its final
report does.

Partition utilization (AY to BB)
--------------------------------

``make check-layout-port`` failed on run AY::

    FAIL utilization: 56.1% (7695 um2 of cells, taps and memories over the core's 13723 um2), band 52 to 56%

Against release 1.3's layout, ``make area-groups-port`` gave 12.4 um2 of new
registers (``frame_live``, ``held_valid`` and the 32 bits of ``held_data``),
12.3 um2 more hold buffers and 15.6 um2 more logic. The unit groups moved by
more than the change: fft20, whose RTL did not change, came out 44.3 um2
larger and ifft20 28.7 um2 smaller, which synthesis already showed (6,670.5
against 6,626.0 um2 of cells).

Two layout changes were tried and not kept. Run AZ gave each memory's clock
buffer at least a ``BUFx8`` instead of the size of the nearest register
leaf, since the synthesis delay line's clock came last in the partition on a
``BUFx4`` (258.4 ps at SS against 245.3 in release 1.3). Its hold buffers fell
by 3.7 um2 but the layout grew to 7,711 um2. Run BA let the recovery after
routing keep changes on paths down to 25 ps instead of 35; it kept 701 changes
instead of 209, nearly all swaps to RVT, and saved no area (7,691.9 against
7,692.1 um2 after recovery).

The cause taken up is the mend's own register. ``held_data`` held a sample
that the partition's band input register ``band_data`` had just given up.
In commit 83e1fa1 ifft20 raises ``band_hold`` for the cycles in which the
line must hold, ``band_data``'s new clock gate stops for them, and the line
takes the sample from ``band_data`` afterwards (run BB)::

    PASS utilization: 55.6% (7634 um2 of cells, taps and memories over the core's 13723 um2), band 52 to 56%

The band inputs now pass the gated register. In the partition's own timing
they keep +14.5 ps of setup at SS (+29.6 ps before) and +2.0 ps of hold at FF
(+12.4 ps before), and flat timing, which times them from the top's read
sections, passes 70 of 70.

================================  ==========  ==========  ==========  ==========
figure                            AX          AY          BB          release
                                                                      1.3
================================  ==========  ==========  ==========  ==========
partition, area (um2)             7,695       7,695       7,634       7,654
partition, utilization            56.1%       56.1%       55.6%       55.8%
top, cell area (um2)              4,268.9     4,268.9     4,195.4     4,148.8
top, hold buffers                 7.68%       7.68%       5.06%       5.11%
flat setup at SS                  -18.6 ps    +14.2 ps    +14.3 ps    +19.6 ps
flat hold at FF                   +10.0 ps    +10.0 ps    +8.4 ps     +9.5 ps
================================  ==========  ==========  ==========  ==========

The top's cell areas of AX and AY are the sign-off command's figure of a run
on AY's layout, which the ECO stage changes only on the strobe path; BB's is
``make check-layout-top``'s. The top's layout follows the partition's
abstract and views, so each new partition gives another top: AX's tree stage
estimated 166.7 ps of core skew and drew 2,842 hold buffers, BB's 117.4 ps and
1,614. This was seen, not steered.

Switch (BC)
-----------

The top-level run ``early_strobe`` showed that the switch sent slot 19 of the
frame before a strobe 77 or 78 cycles apart from the next frame's source state
(``tests/cases/bench/README.rst``, Early strobes). Commit 5b5eab0 loads the
switch's column registers two cycles after each launch, and the top was built
again on the same partition (run BC)::

    strobe path: hold 42.2 ps, setup 96.6 ps, 6 hold buffers, 1 to remove
    strobe path after the ECO: hold 35.3 ps, setup 113.3 ps
    PASS hold_area: 3038 hold buffers of 253.21 um2 are 6.02% of 4208.20 um2 of standard cells, limit under 10%
    PASS func SS setup slack 1.2 ps at u_band_switch.g_source[2].u_slot.word[1]$_DFF_P_/D (limit >= 0)
    flat timing: 70 passed, 0 failed

Flat setup passes by 1.2 ps, on a path inside the switch's write bus that the
change does not touch; the top's own sign-off reads the switch through the
partitions' views and passes with more slack. The margin is thin and is
listed as open in the README.
