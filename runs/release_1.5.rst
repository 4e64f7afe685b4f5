Release 1.5
===========

Release 1.5's layouts are those of run BD in ``runs/README.rst``, built by
``make signoff``'s build steps in the working checkout from the RTL of commit
fd75e1a, with the partition's route stage of commit bec87c3. What was run on
these layouts, in order:

==============================================  ============================================================
run                                             result
==============================================  ============================================================
``signoff run`` on the partition, ``--record``  SIGNOFF FAIL, 27 passed, failed electrical (route stage of
                                                release 1.4's flow)
``signoff run`` on the partition, ``--record``  SIGNOFF PASS, 28 passed (route stage of bec87c3)
``signoff run`` on the top, ``--record``        SIGNOFF PASS, 30 passed
``make flat-timing``                            70 passed, 0 failed
``make check-layout-port check-layout-top``     every line PASS
``make idle-ratio-port idle-ratio-top``         PASS, 2.35% and 4.84%
``make power-breakdown-port`` and ``-top``      both reconciled within 0.5%
``make check-power``                            partition PASS, top FAIL (the open power row)
``make check-scan-shift`` and ``-top``          12 passed and 104 passed, 0 failed
``make check-unknown``                          59 passed, 0 failed
``make lockstep``                               LOCKSTEP PASS
``make test-lockstep``                          passed, every change patch needed and every fault caught
``make signoff SIGNOFF_FLAGS=--release``        partition SIGNOFF FAIL on record alone, then stopped (clone of
in a fresh clone of bec87c3                     bec87c3, before the record of release 1.5)
``make signoff SIGNOFF_FLAGS=--release``        29 passed, 1 failed (check-power, the top's listed row); both
in a fresh clone of b858aec                     whole runs SIGNOFF PASS under ``--release``, 81 minutes
==============================================  ============================================================

Slew on the test enable trees
-----------------------------

The partition's first whole run on the new layout failed one check::

    FAIL  electrical   11 of 13 items passed, 486 s
            fail slew/func/SS: 29 pins over; worst u_ifft20.u_line_gate.u_icg_leaf_8/SE 0.4056 ns (at most 0.32), u_ifft20.u_engine.u_stage_gate.u_icg_leaf_6/SE 0.4055 ns (at most 0.32)
            fail slew/shift/SS: 29 pins over; worst u_ifft20.u_line_gate.u_icg_leaf_8/SE 0.4056 ns (at most 0.32), u_ifft20.u_engine.u_stage_gate.u_icg_leaf_6/SE 0.4055 ns (at most 0.32)

Every failing pin is the SE pin of a clock gate, on ``test_mode``'s tree. In
ifft20 a BUFx2 (``load_slew2056``) drove 19 SE pins and two HB1xp67 cells
(``rebuffer438`` and ``rebuffer439``), each of which drove more (14 behind
``rebuffer439``), and ``rebuffer2060`` left the synthesis bank's and the tx
FIFO's gates at 0.331 ns. The flow's repairs and its limit report showed nothing,
because both modes hold ``test_mode`` and ``scan_en`` by case analysis, and a
constant net has no slew in the flow's timing. With the case analysis lifted
in a scratch session on the same database and SPEF, the flow's own report
listed the same pins (0.400 ns for the worst). Giving ``-case_ports`` to the
repairs of the clock tree and route stages changed nothing, since it
buffers only the port's own net, not the nets behind the tree's buffers.

The route stage now lifts the case analysis for one ``repair_design`` with a
10% slew margin after the recovery's hold repair, and restores it. On the
rebuilt route stage that repair resized seven cells, the new report
``route_limits_test_enable.rpt`` was empty, and the extracted slews at the
pins above read 104 to 114 ps. The partition's second run passed electrical
and every other check, and the top needed no change (its test enable nets
showed no slew over the limit with the case analysis lifted).

Figures
-------

The figures that ``--record`` wrote to ``runs/signoff.csv``:

=============================  ===============  ===============
figure                         partition        top
=============================  ===============  ===============
setup slack at SS              +14.1 ps         +79.7 ps
hold slack, worst corner       +7.6 ps          +12.1 ps
standard-cell area             6,675.9 um2      4,145.2 um2
power under the workload       23.39 mW         304.88 mW
synthesized cells              39,474           20,223
mutants, all and control       29 of 30, 20     26 of 30, 17
                               of 20            of 20
coverage, lines and branches   99.421%,         99.540%,
                               95.733%          96.429%
IR drop, worse rail            0.613%           1.120%
=============================  ===============  ===============

The partition's draw has one survivor, ``u_analysis_bank.live`` held at 1 in
the clear of the transform word registers (``rtl/analysis_bank.sv:352``).
Those registers are cleared as well at cycle 73 of every frame, before any
word of that frame, and in the cycle after ``live`` falls the mutant's
``fft_in_valid`` and ``fft_in_done`` take 0 from the branch without a word,
as the design's do, so no run can tell them apart. This is reasoning on the
RTL, not a proof, and release 1.4's draw did not hold this mutant.

The top's draw has release 1.4's survivors (tops 5, 12, 20 and 29, and the
control mutants 93 and 104) and a new control survivor 105, ``band_in_valid``
held at 1 in port 7's ``band_take``, which makes the band input register load
in every cycle. In the top-level runs the switch holds ``band_in_data`` at a
sample's value until the next sample, so a waiting sample is loaded again
unchanged: the same change made in every partition passed ``early_strobe`` and
``strobe_sweep``, and failed 15 of the 30 cut-frame cases of ``port_tb``,
whose stand-in drives zeros between samples.

The first release run was made from a clone of bec87c3, before the record of
release 1.5 was committed. Its partition run gave the same figures as the
recorded run and failed only the record check, which compares them with the
committed record::

    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 1.9478e+05, recorded as 1.9032e+05 (within 3.81e+03)

It was stopped there, and the release run was made again from b858aec. That
run rebuilt both layouts with the same figures as the working checkout, and
its whole runs ended::

    SIGNOFF PASS ffbr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ffbr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check found no locked limits beside the clone and was not
applicable there; the recorded runs in the working checkout passed it. The
run's own steps passed but one::

    FAIL top standard-cell power under the workload 16.4649 mW, at most 15.1965 mW (90% of 16.8850 mW)
    29 passed, 1 failed

CI (``.ci/run`` in a fresh clone of 012e891 with an empty HOME, beside the
release run) ended ``28 passed, 0 failed`` in 26 minutes.

The project's checks on the same layouts:

=========================================  =================  =================
figure                                     partition          top
=========================================  =================  =================
utilization                                56.0% (55.98%)     --
hold buffers over standard-cell area       1.44%              5.25%
SLVT share of cells                        9.00%              2.55%
standard-cell power under the workload     17.346 mW          16.465 mW
idle ratio                                 2.35%              4.84%
flops a scan chain                         661 to 668         687 to 689
=========================================  =================  =================

Flat timing passed 70 of 70: setup +23.2 ps at SS (release 1.4: +1.2 ps),
hold +9.2 ps at FF, core insertion 533.7 ps, skew 55.8 ps across the block and
33.5 ps within a partition, at SS. In the partition's own timing on extracted
wires the band inputs keep +12.0 ps of setup at SS and +3.3 ps of hold at FF.
