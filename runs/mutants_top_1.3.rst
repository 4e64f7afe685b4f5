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

Draws on the per-word RTL
-------------------------

Release 1.3 writes every stored word of the FIFOs and of both transforms as a
register of its own, which moved both draws. They were run on that RTL
(commit 79f395f) with the bench as it stood::

    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/m_port
    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/m_top

The top's draw caught 26 of 30 over all modules and 17 of 20 in control
logic, and the prover could again try none of the survivors (``survivors
were not tried for differences that no output uses: the design is too
large``). Six survivors are release 1.2's, at the same lines: tops 0, 12, 20,
93, 99 and 105. Their modules are unchanged since release 1.2 except
``fft20``, whose rewrite of top 12's hold word keeps its gate, its load and
the step at which it is read, so the reasons in the table above stand. Top 29
is new.

Top 29 (``fft20.sv:138``) holds at 0 bit 25 of the value that port 2's FFT
input word 15 feeds back to itself, the hold input (pin A) of the
multiplexer in front of its register. The register is clocked only through
``u_sample_gate``, whose enable is ``sample_load`` in every functional mode,
and at each such edge the multiplexer selects ``fft_in_data``. The hold
input is therefore never taken. It is the same form as the partition's
mutant 0 (``ifft20.sv:318``, hold branch of ``ifft_out_data``), which the
partition's prover proved equivalent in its own draw. With ``test_mode``
high the gate opens at every edge and the mutant would clear the bit, but
the bench ties ``test_mode`` low, and the specification gives test mode no
function beyond shifting the scan chains, which are stitched after placement.

The bench's traffic is not the reason. A scratch copy of the top's mutant
bench was built with the command in ``mutants/bench0/build.log.cmd`` on this
clone's sources, with a probe bound into ``ffbr_tb`` that counts the rising
edges of the word's gated clock, the edges among them with the select low,
and the loads with bit 25 of ``fft_in_data`` set (netlist nets ``_30893_``,
``_30890_`` and ``_16365_``). It was not kept. With ``+signoff_mutant=29``
every run passes, and every run that loads the word loads it with the bit
set at times:

==================  ============  ========================  ==================
run                 gated edges   loads with bit 25 set     edges on the hold
==================  ============  ========================  ==================
``workload``        159           79                        0
``reset_core``      273           125                       0
``reset_ring``      242           99                        0
``reset_link``      181           57                        0
``edge_tone``       65            34                        0
``disable_mapped``  398           83                        0
``strobe_sweep``    209           81                        0
``tone_gain``       64            6                         0
``enable_toggle``   245           100                       0
``map_overrun``     126           50                        0
==================  ============  ========================  ==================

``idle`` and ``strobe_supervision`` load the word 0 times. No stimulus at the
pins in a functional mode can select the changed input, so no test is added
for top 29 and it is listed with the others that change no output.

Both draws were run again on the same RTL with the bench of commit 6f770df,
which staggers the overflow of ``strobe_sweep`` by port
(``runs/mutants_port_1.3.rst``)::

    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/after_port
    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/after_top

=====================  ==============  ==============  ==============  ==============
check                  partition       partition       top before      top after
                       before          after
=====================  ==============  ==============  ==============  ==============
mutants, all           29 of 30        30 of 30        26 of 30        26 of 30
                       (96.7%)         (100%)          (86.7%)         (86.7%)
mutants, control       19 of 20 (95%)  19 of 20 (95%)  17 of 20 (85%)  17 of 20 (85%)
proved equivalent      4               4               0               0
coverage, lines        99.413%         99.413%         99.533%         99.533%
coverage, branches     95.849%         95.849%         96.51%          96.51%
bench                  17 of 17        17 of 17        32 of 32        32 of 32
simulated              233 us          233 us          298 us          298 us
=====================  ==============  ==============  ==============  ==============

Each draw holds the same mutants as before. The partition's mutant 5 is
caught by ``strobe_sweep``, and its mutant 107 is the only survivor. The
top's seven survivors are unchanged, and its mutant 102 is now listed as
caught by ``disable_mapped`` instead of ``reset_core``. Coverage leaves the
same lines and branches uncovered. The bench figures are unchanged: latency
1,472 cycles, a sample every 8 cycles, a transform every 80, and the power
window from 15,162 to 18,833 ns. ``strobe_sweep`` simulates 19 us, as before.

Open
----

The top's draw over all modules passes with no margin: one more survivor
fails it. Its seven survivors change no output by the readings above, and top
29 by the probe as well, but none is proved, since the command does not try
the top's survivors for differences that no output uses.
