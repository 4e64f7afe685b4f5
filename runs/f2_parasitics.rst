Parasitics of the hand-off SPEF
===============================

The hand-off SPEF of each level is the flow's own extraction (``make
spef-port`` and ``make spef-top``, ``flow/common/write_spef.tcl``), which
flat timing also reads. It held 11.1% more capacitance in the partition and
6.5% more in the top than the sign-off command's extraction of the same
layouts. This record finds the cause, measures what it does to flat timing
(run AC of ``runs/README.rst``) and leaves the release 1.0 extraction as it
is.

The sign-off's parasitics are those of its whole runs of
``signoff/ffbr_port.toml`` and ``signoff/ffbr_top.toml`` in
``build/signoff/LEVEL/parasitics``. Their layout step read
``build/ffbr_port/route.def`` and ``build/ffbr_top/eco.def``, which hash to
3c8a9bf550b26593... and 861de34d1d656bd7..., the release layouts, and both
``report.json`` files list these hashes with the verdict PASS. The
extraction script there reads the layout into OpenROAD 26Q2, sets the via
resistances (17.2 ohm for V1 to V3 down to 6.3 ohm for V8 and V9), defines
process corner 0, and runs ``extract_parasitics`` with the kit's
``rcx_patterns.rules`` and no further options on one thread. Its log gives
the coupling threshold as 0.1 fF and the merge limit as 50 ohm. The SS, TT
and FF files it writes are the same file (sha256 1c1276aa... in the
partition and 29588565... in the top).

Totals
------

``scripts/spef_total.py`` adds every capacitance line of every net, so a
coupling capacitor counts once in each of its two nets, as the per-net
totals do::

    build/ffbr_port/route.spef: nets 45169, ground 25.871853 pF, coupling 4.583243 pF, total 30.455095 pF
    build/signoff/ffbr_port/parasitics/SS.spef: nets 45169, ground 16.039711 pF, coupling 11.371696 pF, total 27.411407 pF
    build/ffbr_top/eco.spef: nets 33405, ground 43.774811 pF, coupling 34.524942 pF, total 78.299753 pF
    build/ffbr_top/eco.spef: 14 nets give a total other than the sum of their entries, by up to 0.0099 fF at _07329_
    build/signoff/ffbr_top/parasitics/SS.spef: nets 33405, ground 29.547311 pF, coupling 43.980365 pF, total 73.527676 pF

With ``--same-nets`` it found the same nets in both files of each level. The
14 nets of the top's file whose stated totals fall short of their entries
differ by 0.05 fF in all.

Cause
-----

The flow's extraction was repeated in scratch sessions on copies of
``route.odb`` and ``eco.odb``, with one of the sign-off's settings at a
time, and OpenROAD ran the extraction on the release DEF files with the
flow's settings. Totals in pF:

=======================================================  =========  =========
extraction                                               partition  top
=======================================================  =========  =========
flow, as ``make spef-port`` and ``make spef-top``        30.455     78.300
flow with the sign-off's via resistances                 30.455
flow with process corner 0 defined                       30.455
flow on one thread                                       30.455
flow with all three                                      30.455     78.300
flow with OpenROAD's defaults given as options           30.455
flow with the top's stored repair settings cleared                  78.300
OpenROAD with the flow's settings (4 threads)            27.411     73.528
OpenROAD with the sign-off's settings (1 thread)         27.411     73.528
=======================================================  =========  =========

OpenROAD's defaults were given as ``-cc_model 10 -coupling_threshold 0.1
-context_depth 5 -max_res 50``. No setting moves the flow's total, and
OpenROAD with the flow's settings gives the sign-off's. With the sign-off's
settings OpenROAD wrote the sign-off's files again, equal but for the date in
the header. The cause is the extractor. The via resistances act on the
resistors alone, and ``-lef_res`` and ``-no_merge_via_res``, which the
sign-off does not use, were not tried for the same reason.

Small layouts of single nets show where the two extractors part. Lone wires
of 50 um on M2 to M7, two and three M2 and M3 wires at minimum pitch, an M2
wire under an M4 wire and M2 wires crossed by M3 wires at 72 and 504 nm
pitch give the same capacitance in both, within 1% for each layout's total.
An M2 wire of 50 um over a row of DFFHQNx1 cells gives 5.547 fF in the
router's extractor and 3.133 fF in OpenROAD's, the lone wire's value. With
the cells' obstructions taken out of a copy of their LEF the router gives
3.134 fF, and rows of inverters, which have pins but no obstructions, change
neither. A lone via with its pin gives 5 to 12 aF in the router's extractor
and nothing in OpenROAD's.

The same parts were then taken out of copies of the release layouts, read
from DEF. Taking the vias out leaves the nets open, which the router's
extractor accepts only when told to keep open nets, so those parts are
approximate. Totals in pF:

===============================================  =========  =========
copy of the layout, router's extractor           partition  top
===============================================  =========  =========
as built, read from DEF                          30.455     78.278
cells without obstructions                       29.381     77.326
memories and partition without obstructions      30.455     78.278
no vias                                          29.832     77.557
no vias and no patches                           29.598     77.343
cells without obstructions, no vias or patches   28.541     76.404
===============================================  =========  =========

OpenROAD gave 27.411 pF for the partition with the cells' obstructions taken
out and 27.413 and 73.529 pF without vias and patches, so it counts neither.
Of the partition's 3.04 pF, the cells' obstructions account for 1.07 pF, the
vias and patches for 0.84 pF, and 1.13 pF is left. Of the top's 4.77 pF they
account for 0.95 and 0.92 pF, and 2.90 pF is left, of which 0.02 pF is the
difference between the database and the DEF. OpenROAD's own total depends
on its coupling threshold where the router's does not: at 0 fF it gives
27.982 and 75.861 pF, at 0.01 fF 27.482 pF in the partition and at 1 fF
27.411 pF, while the router's extractor gives 30.455 pF at 0 and at 1 fF.

Flat timing
-----------

``flat_timing.tcl`` reads one partition file and one top file in every
session. Since the sign-off's three corner files are the same file, its SS
file served all six sessions, and no variable for each corner was added. The
hand-off columns are the release 1.0 run (``build/flat``), repeated here to
the same figures from the same inputs. Slacks and insertion are in ps.

========  ========  ========  ========  ========  ===============
session   setup,    setup,    hold,     hold,     insertion,
          hand-off  sign-off  hand-off  sign-off  both
========  ========  ========  ========  ========  ===============
func SS   +13.2     +16.5     +28.3     +28.2     575.6, 582.3
func TT   +156.0    +159.4    +16.2     +16.1     444.5, 450.8
func FF   +214.3    +217.7    +10.1     +9.9      371.7, 377.7
shift SS  +377.8    +373.4    +28.3     +28.2     575.6, 582.3
shift TT  +490.2    +485.2    +16.2     +16.1     444.5, 450.8
shift FF  +555.0    +549.5    +10.1     +9.9      371.7, 377.7
========  ========  ========  ========  ========  ===============

Both runs passed 70 of 70 items. The worst setup path is the same in both,
``u_port_4/u_analysis_bank.lane_word[24]`` to ``u_lane_odd.real_high[17]``.
Its data path is 4.8 ps faster with the sign-off's parasitics, and its clock
arrives 8.3 ps later at the launch and 6.7 ps later at the capture. The
worst hold at FF moved to ``u_port_0/u_ifft20.step[2]$_DFFE_PP_/SI``. Skew
across the block fell from 68.8 to 64.4 ps at SS and within a partition from
19.7 to 19.1 ps. The timer grounds every coupling: with each coupling of the
sign-off's files moved to ground in copies, func SS and func FF gave the
same figures to the last digit.

Commands
--------

::

    make flat-timing FLAT=build/f2/flat_signoff \
        FLAT_PORT_SPEF=build/signoff/ffbr_port/parasitics/SS.spef \
        FLAT_TOP_SPEF=build/signoff/ffbr_top/parasitics/SS.spef
    make flat-timing FLAT=build/f2/flat_flow
    python3 scripts/spef_total.py --same-nets build/ffbr_port/route.spef build/signoff/ffbr_port/parasitics/SS.spef
    python3 scripts/spef_total.py --same-nets build/ffbr_top/eco.spef build/signoff/ffbr_top/parasitics/SS.spef
    make test-spef-total

The flat runs took 335 s and 315 s of session time on 4 threads. The scratch
extractions ran copies of ``write_spef.tcl`` in the flow's layout tool and
``openroad -no_splash -no_init -threads 4 -exit`` on 4 threads, each in under
30 s, with every output in ``build/f2``. ``make test-spef-total`` refused
each of its seven planted faults with its message and the file short of one
net, and passed the good file.

Not checked
-----------

The part of the difference left after the obstructions, vias and patches
(1.13 pF in the partition, 2.90 pF in the top) was not traced to a single
cause, and neither was the way OpenROAD's total moves with its coupling
threshold. The layouts without vias have open nets, so the via part is an
estimate. No field solver or reference extraction was at hand, so which
extractor is closer to the silicon was not judged. The later clock arrival
with the sign-off's parasitics, although its clock nets carry 11% less
capacitance in the partition and 5% less in the top, was not traced. Only
flat timing was run again, not the levels' own sign-off timing, which reads
its own extraction already.
