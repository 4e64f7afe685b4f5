Release 1.4
===========

Release 1.4's layouts are those of runs BB (partition) and BC (top) in
``runs/layout_1.4.rst``, built by ``make signoff``'s build steps in the
working checkout on 8 threads from the RTL of commit 5b5eab0. The fresh-clone
release run of earlier releases (``make signoff SIGNOFF_FLAGS=--release``)
was not run for this release. What was run on these layouts, in order:

==============================================  ============================================================
run                                             result
==============================================  ============================================================
``signoff run`` on the partition, ``--record``  SIGNOFF PASS, 28 passed (RTL of 83e1fa1, which 5b5eab0
                                                keeps for the partition)
``signoff run`` on the top, ``--record``        SIGNOFF FAIL, 28 passed, failed levels and faults
``make flat-timing``                            70 passed, 0 failed
``make check-layout-port check-layout-top``     every line PASS
``make idle-ratio-port idle-ratio-top``         PASS, 2.20% and 4.38%
``make power-breakdown-port`` and ``-top``      both reconciled within 0.5%
``make check-power``                            partition PASS, top FAIL (the open power row)
``make check-scan-shift`` and ``-top``          12 passed and 104 passed, 0 failed
``make check-unknown``                          59 passed, 0 failed
``make lockstep``                               LOCKSTEP PASS
``make bench-early-strobe``                     early_strobe passes
==============================================  ============================================================

The top's whole run failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ffbr_port: build/signoff/ffbr_port/report.json says PASS, but changed since: rtl/band_switch.sv
    ERROR faults       11 of 13 items passed, 336 s
            error supervision_always_open: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/band_switch.sv.rej

The partition's whole run had been made before the switch's change (commit
5b5eab0), which the levels check counts, and the switch's change moved the
line that two planted faults of ``tests/cases/status_faults/`` edit. Both
fault patches were rebased onto the new line and the partition was run whole
again, after which the two checks passed at the top::

    SIGNOFF PASS ffbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 10 s
    PASS  faults       13 of 13 items passed, 331 s
    SIGNOFF PARTIAL ffbr_top (not signed off): 2 passed; not run: lock, design, ...

The partition's second run compared its figures with the record and passed.
The top's last run was ``--only levels,faults``, so no single whole run of
the top ends in SIGNOFF PASS on these layouts: its other 28 checks passed in
the recorded run, and the two that failed there passed in the partial run.
CI (``.ci/run`` in a fresh clone with an empty HOME, commit f9b7132's
sources) ended ``28 passed, 0 failed``.

Every other check of both runs passed. The figures that ``--record`` wrote
to ``runs/signoff.csv``:

=============================  ===============  ===============
figure                         partition        top
=============================  ===============  ===============
setup slack at SS              +10.3 ps         +91.5 ps
hold slack, worst corner       +7.7 ps          +12.5 ps
standard-cell area             6,626.9 um2      4,208.2 um2
power under the workload       23.18 mW         303.37 mW
synthesized cells              39,134           20,223
mutants, all and control       30 of 30, 20     26 of 30, 18
                               of 20            of 20
coverage, lines and branches   99.421%,         99.540%,
                               95.733%          96.429%
=============================  ===============  ===============
