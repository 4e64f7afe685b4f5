Top mutants on release 1.2's RTL
================================

The top's mutant draw on release 1.2's RTL caught 25 of the 30 mutants drawn
over all modules, where 26 are needed, and 17 of the 20 in control logic,
where 14 are needed. The clock gates of release 1.2 had moved the draw, and
the testbench was locked for that release. The prover could try none of the
eight survivors, because it cannot model the partition's register arrays
(``Cannot find the model for subcircuit $mem_v2`` in
``mutants/proofs/proof_model.log``), and the search for differences that no
output uses does not run on a design this large.

Survivor 11
-----------

Top 11 (``synthesis_bank.sv:126``, ``'!run' stuck at 0``, port 4) takes the
stop out of the condition that clears both ``fill`` and ``ready``. A frame
whose done pulse comes at cycles 65 to 79 is staged for the next period, and
if the port stops at cycle 79 of that period the record stays set. At cycle
64 of the first period after the restart the synthesis reads that old frame
into its history, which the specification forbids (a stop of the frame
counter clears the record, Frame schedule).

The workload's check V1 stops every port in that state, but only the ports
whose done pulse falls after cycle 64 at that stop are tested, and in its run
these are ports 5 to 7. Port 4's strobe came 20.5 cycles after its start,
just below the boundary at about 22 cycles::

    staging calibration: port 4 latency 1476.75 core cycles, strobe 20.5 cycles after its start
    staging calibration: port 5 has its frame done pulse at cycles 65 to 70

The workload's stimulus stays as it is, so ``reset_ring`` now ends with a
sweep of its own (V2 in ``tests/cases/bench/README.rst``). Every port is
stopped in traffic and restarted from the first sample of its stream, eight
times, with the strobe 12 cycles later after the starts each time. The
strobe moves only while the ports are stopped, by as much as the planned
phase, so each port's phase steps by exactly 12 cycles, and at one stop at
least its last frame is done at cycles 65 to 79. After every restart each
port must equal the model started from zero history. On the mutated netlist
port 4 aligns on the old frame's output at the restart after its phase of
28.5 cycles (``mutants/runs/11.log``)::

    restart 2: the strobe comes 28.5 26.5 24.5 30.5 28.5 26.5 24.5 30.5 cycles after the starts of ports 0 to 7
    ERROR: port 4: sample 10 is 004fffb8, expected 00020000
    ERROR: restart 3 after a stop in traffic: port 4 output differs from the model

With no mutant every restart compares 34 to 46 samples per port, with none
different.

The other survivors
-------------------

None of the other seven changes a pin of the top. A scratch copy of the bench
before the sweep, which prints ``tx_valid`` and ``tx_data`` of every port at
every tx edge and the ring output at every ring edge, was run on the mutated
netlist of the first run below, for all twelve runs, with each of the eight
survivors and with none. The prints of every survivor equal those without a
mutant, top 11 included, so the prints show only what the runs reach. The
reasons, read from the RTL:

========  ================================================  ======================================================
mutant    change                                            reason it changes no pin
========  ================================================  ======================================================
top 0     ``analysis_bank.sv:195``, bit 4 of port 0's       Only the address pin while the memory is not
          delay-line address set while reset or stopped     enabled. A start writes the line before it reads it.
top 12    ``ICGx1_ASAP7_75t_R.sv:15``, the clock of port    The word takes the same value at the falling edge
          0's transform hold word 7 inverted in its gate    inside its load cycle, half a cycle early. It is
                                                            written at about step 60 of a pass and read for
                                                            band_out word 9 at about step 89, and the next pass,
                                                            80 cycles or more later, writes it at about step 140
                                                            of the first.
top 20    ``band_switch.sv:219``, output 5's read gate      With the beam enabled, the gate is still open at
          open out of reset instead of in reset             the first edge of a core reset, since the top enable
                                                            clears at that edge, so the section is reset. With it
                                                            disabled, the section cleared itself one edge after
                                                            the disable. Only ``band_in_data`` while
                                                            ``band_in_valid`` is low changes, and the partition
                                                            does not take it.
top 29    ``analysis_bank.sv:378``, port 1's odd-branch     ``even_index`` is odd whenever a lane result arrives
          index never wraps from 0 to 19                    (19 or 9, then down by 2 modulo 20). Coverage lists
                                                            the branch as never taken.
top 93    ``port_ctrl.sv:188``, port 3's core gate linger   The gate closes one cycle after its last request
          count held at 0                                   instead of five. Every request keeps it open until
                                                            the flops behind it have taken their last edge.
top 99    ``analysis_bank.sv:172``, port 3's look-ahead     The flags follow the sequencer, which the stop
          stage not cleared by a stop                       clears, as does the pin stage behind them, so only
                                                            ``ahead_even`` differs while stopped. The
                                                            coefficient word that it loads at a start is
                                                            replaced before use.
top 105   ``port_ctrl.sv:260``, port 5's tx gate linger     The tx gate opens four cycles in five while the port
          count reloaded at 0                               is idle. Everything behind it is held in reset.
========  ================================================  ======================================================

Tops 0, 20, 93, 99 and 105 are the survivors 0, 19, 92, 99 and 104 of release
1.0's draw, with the same reasons. Tops 12 and 29 are new in release 1.2's
draw.

Results
-------

Both runs are on release 1.2's RTL, unchanged at commit 8955958, the first
with the bench as it stood and the second with the sweep::

    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_top/before
    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_top/after

==================  ================  ================
check               before            after
==================  ================  ================
mutants, all        25 of 30 (83.3%)  26 of 30 (86.7%)
mutants, control    17 of 20 (85%)    17 of 20 (85%)
coverage, lines     99.535%           99.535%
coverage, branches  96.51%            96.51%
bench               32 of 32          32 of 32
simulated           280 us            293 us
==================  ================  ================

The after run passes both draws and fails only on the row
``ffbr_top:mutants`` of ``signoff/pending``, under which nothing fails any
more, so the row is removed. ``reset_ring`` simulates 27 us instead of 14
us. The bench figures are unchanged: latency 1,472 cycles, a sample every 8
cycles, a transform every 80, and the power window from 15,162 to 18,833 ns.

The partition's draw was run once with the sweep::

    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_top/port_after

It passes with 26 of 30 and 19 of 20, 99.416% of lines and 95.849% of
branches. Its survivors are the five of release 1.2's run (port 0, 10, 13, 16
and 106), so the partition lost no catch. No partition run was made with the
bench before the sweep.

Open
----

The draw over all modules passes with no margin: one more survivor fails it.
The seven survivors above stay until the prover can model the partition's
register arrays. Their reasons rest on the RTL and on the printed pins of the
twelve runs, not on a proof.
