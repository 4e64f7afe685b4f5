Release 1.1
===========

Release 1.1 is commit 933f3c1. It was run in a fresh clone beside the
working checkout, with ``build/`` linked to a new empty folder, by these
steps in order::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make pin-order
    make bench-strobe-hold

``SIGNOFF_FLAGS=--release`` makes each of the three whole runs of the
sign-off command in ``make signoff`` a release run, so the release needs no
second run of the command. The run started at 06:04:17 UTC and ended at
08:05:03 UTC, 2 h 1 min in all, on this machine's 15 cores. Every step
passed, and each configuration's release run gave SIGNOFF PASS with nothing
in ``signoff/pending``.

=================================  ==========  =================================================
step                               wall time   last line
=================================  ==========  =================================================
``make signoff``                   7,084 s     ``31 passed, 0 failed``
``make handoff``                   68 s        ``ffbr_top: 10 views, 0 failed``
``make pin-order``                 3 s         ``the pin order of release 1.1's top equals
                                               release 1.0's, its source line aside``
``make bench-strobe-hold``         91 s        ``strobe_hold fails with the release 1.0 swap
                                               and launch bugs``
=================================  ==========  =================================================

The last lines of the three release runs::

    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ffbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  faults       13 of 13 items passed, 298 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ffbr_top_eco: 32 passed; not applicable: antenna, rebuilt

``make signoff`` rebuilt release 1.0's databases, and
``check-release-databases`` found them to be release 1.0's::

    build/ffbr_port/route.def: sha256 3c8a9bf550b26593, release 1.0's
    build/ffbr_top/eco.def: sha256 861de34d1d656bd7, release 1.0's

Its ECO step then patched the top in 204 s, to a DEF with the same sha256
(ba34e303b66c5618) as run AG in the working checkout. Its steps::

    build-port               passed in 259 s
    build-top                passed in 335 s
    check-release-databases  passed in 1 s
    build-eco                passed in 204 s
    signoff-port             passed in 1090 s
    signoff-top              passed in 1800 s
    signoff-top-eco          passed in 2475 s
    check-layout-port        passed in 5 s
    check-layout-top         passed in 8 s
    check-layout-eco         passed in 8 s
    flat-timing              passed in 339 s
    flat-timing-eco          passed in 306 s
    idle-ratio-port          passed in 77 s
    idle-ratio-top           passed in 70 s
    idle-ratio-eco           passed in 68 s
    check-scan-shift         passed in 2 s
    check-scan-shift-top     passed in 5 s
    check-scan-shift-eco     passed in 4 s
    check-unknown            passed in 2 s
    check-unknown-eco        passed in 3 s
    ...                      (11 planted-fault tests, each passed)
    31 passed, 0 failed

Release 1.0 against release 1.1
-------------------------------

Each column comes from this run: release 1.0's top and the patched top were
both built and judged in it, with the same partition. Flat timing reads the
partition with each top.

=========================================  ===================  ===================  ==============
figure                                     release 1.0 top      release 1.1 top      limit
=========================================  ===================  ===================  ==============
sign-off verdict (release run)             PASS, 30 checks      PASS, 32 checks
setup slack at SS                          +73.9 ps             +53.9 ps             0
hold slack, worst (FF)                     +13.6 ps             +13.6 ps             0
core latency to own registers              502.4 ps             502.6 ps             --
core skew at own registers                 38.2 ps              39.1 ps              --
static IR drop per rail                    1.33%                1.33%                1.5% share
power under the workload (TT)              340.3 mW             340.4 mW             --
standard-cell area                         4,204.1 um2          4,217.5 um2          --
crossings found                            183                  185                  --
mutants, all and control                   28 of 30, 16 of 20   28 of 30, 16 of 20   26, 14
planted faults of the change               --                   13 of 13             all
cells added, removed, resized, moved       --                   114, 0, 0, 0         goal 0 moved
                                                                                     and removed
nets rerouted                              --                   366                  recorded
flat setup at SS                           +13.2 ps             +13.2 ps             0
flat hold at FF                            +10.1 ps             +10.1 ps             0
flat core insertion at SS                  575.6 ps             575.8 ps             590 ps
flat core skew across the block            68.8 ps              69.0 ps              100 ps
core skew within a partition, flat         19.7 ps              19.7 ps              80 ps
hold buffers over standard-cell area       6.28%                6.26%                under 10%
SLVT share of logic cells                  3.31%                3.36%                28%
idle over full-load cell power             4.55%                4.66%                15%
top chains, flops a chain                  684 to 687           685 to 693           700
scan shift from the top's pins             104 of 104           104 of 104           all
four-state check of the sources            59 of 59             59 of 59             all
pin order                                  doc/ffbr_top_pins    equal, source line   equal
                                                                aside
=========================================  ===================  ===================  ==============

The partition's release run gave setup +9.3 ps, hold +9.9 ps, latency 213.9
ps, skew 20.5 ps, IR drop 0.705%, 27.8 mW, mutants 29 of 30 and 19 of 20,
hold buffers 2.00%, SLVT 8.61%, utilization 55.0%, idle ratio 2.04% and 12
of 12 chains shifted, all as in release 1.0.

The top's setup slack falls by 20 ps because the new AND that samples the
strobe only while the switch is open for other reasons lies on the path from
``frame_strobe`` into ``u_band_switch.u_tracker.strobe``, which is the worst
path of the patched top. Hold is set by a path of release 1.0 that the ECO did
not touch. The idle ratio rises by 0.11 points from the clock pins of the nine
new core flops, which sit on the ungated core clock. The two new crossings
are the sticky bits into their synchronizer bits, which the configuration's
crossing entry names.

The hand-off views of the partition are the same files as in release 1.0,
and those of the top come from the patched layout. ``make bench-strobe-hold``
shows the two release 1.0 bugs that release 1.1 corrects::

    ERROR: strobe held across the closing, swap armed with every beam disabled and no strobe since: node 0 address f1 reads 0010, expected 0001 under mask 0011
    ERROR: launch: strobe 15 cycles after the disable's header, 8 after a frame boundary, beams enabled again with beam 0 stopped: port 0 sent 120 non-zero samples, the frame latched before the closing was sent

Not run in the release: CI's ``make test``, which passed 28 of 28 steps in
17 minutes on a clean clone of 933f3c1 before it; a chip-level use of the
hand-off views.
