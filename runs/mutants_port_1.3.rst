Partition mutants: a stop with an enable within the drain
=========================================================

On release 1.2 the partition's draw (``signoff/ffbr_port.toml``, the bench of
both levels with ``ffbr_port`` as ``dut.u_port_0``) caught 26 of 30 mutants
over all modules and 19 of 20 in control logic. Of its five survivors one
changes what the partition sends, and the bench now catches it. The other four
change no output in any run of the bench, and the reasons below say why none
can. The command tried none of the five for equivalence, because its prover
cannot model the design (``$mem_v2``), so they stay in the count.

=======  ==============================================  ===================================================
mutant   change                                          outcome
=======  ==============================================  ===================================================
0        ``ifft20.sv:315``, bit 24 of ``ifft_out_data``  survives, changes no output (below)
         inverted in the register's hold branch
10       ``port_ctrl.sv:131``, ``wait_count`` loaded     caught by ``reset_link`` (drain restart, round 0)
         with 1 instead of 0 when a disable stops the
         running port
13       ``coef_store.sv:91``, bit 10 of ``write_data``  survives, changes no output (below)
         stuck at 1 in the register's hold branch
16       ``ICGx1_ASAP7_75t_R.sv:10``, the enable latch   survives, changes no output (below)
         of ``ifft20``'s store gate (row 2, column 3)
         stuck at 1
106      ``analysis_bank.sv:334``, bit 0 of the next     survives, changes no output (below)
         value of ``output_group`` inverted in every
         cycle
=======  ==============================================  ===================================================

Stop and enable within the drain
--------------------------------

Mutant 10 makes the drain after a disable last 159 core cycles instead of 160.
It shows only when an enable is already waiting as the drain ends, since the
start then comes one core cycle early. The start reaches the rx branch through
a synchronizer on the rx clock, so one core cycle moves x[0] only when an rx
edge falls between the two core edges, one phase in eight. No run enabled a
port within its drain (``enable_toggle`` waits at least 563 cycles between its
writes, and the others wait for a written packet to return and then for
several frames), and the interface manual gave no time from a stop to the next
x[0].

The manual now states these times from the release 1.2 RTL (Stop and start in
traffic). Frame 0 begins at the 37th core edge after the rx edge of x[0]. A
clear of ENABLE stops the port at the end of the frame in progress, the port
drains for 160 cycles, and an enable written within the drain starts it at
the drain's end. The run request rises at the 167th core edge after the end
of the last frame, and x[0] is the sample on the fourth rx edge after it.

``reset_link`` now ends with port 0 starting afresh on a stream of its own and
then stopped twice in traffic, each time enabled again within its drain. The
bench moves the port's rx edges late by whole core cycles so that an rx edge
falls half a cycle before the request in round 0 and half a cycle after it in
round 1, and compares port 0 exactly with the model started on the sample that
the manual gives (``tests/cases/bench/README.rst``, Stop and enable within the
drain). On mutant 10 the drain ends one cycle early, the request comes at
core edge 16293 instead of 16294, the port runs 8 cycles early, and round 0
fails (``mutants/runs/10.log``)::

    drain restart 0: request at core edge 16294, x[0] is stream sample 49
    ERROR: port 0: sample 10 is fffeffff, expected ffff0000
    ERROR: port 0: sample 11 is ffff0000, expected 00010003
    drain restart 0: port 0 compared 109 samples, 109 differ (109 from the second expectation), 0 gaps
    ERROR: drain restart 0: port 0 output differs from the model

Round 1 catches the opposite fault, a request one cycle late. The run
simulates 17 us instead of 12 us, and the eleven runs 220 us instead of 215 us.

Mutants that change no output
-----------------------------

Mutant 0 inverts bit 24 in the branch of ``ifft_out_data`` that holds its
value when neither ``later_load`` nor ``later_valid`` is set. The register is
clocked through ``u_output_gate``, whose enable is exactly
``later_load || later_valid``, so that branch is never taken.

Mutant 16 holds the latch of one store gate open, so ``store[2][3]`` is
clocked in every cycle. Its ``always_ff`` loads only on ``radix4_load`` or
``twiddle_load``, the two terms of the gate's enable, so only its clock
activity changes.

Mutant 13 sets bit 10 of ``write_data`` at a clock edge of ``u_write_gate``
that takes neither a staging word nor a ring write, which happens while
``coef_pending`` waits for the write window. At that edge ``write_enable``
goes low, and every edge that raises ``write_enable`` loads ``write_data``
anew, so the store never writes the changed word. Only the store's data pins
change while it is idle, which the command sets aside for a kit's RAM, but
its analysis could not model the design either.

Mutant 106 inverts bit 0 of ``output_group``'s next value in every cycle, so
the register toggles between its updates. Its only reader is
``fft_in_done <= output_group == 4'd9`` at the odd branch of each group. Over
the 13 cycles from frame cycle 73 to the first branch sum and the six cycles
of each group, the value read at group g becomes g + 1, so ``fft_in_done``
comes with group 8, six cycles before the last two branch sums of the frame.
``fft20`` takes the pulse only into ``done_pending``, ``done_parity`` and
``busy``. The pass still waits for all five rows, and rows 0 and 1 are
completed by group 9 at either parity. ``fft_in_parity`` changes only at frame
cycle 73, so ``done_parity`` takes the same value. ``busy`` is already high
from the output of the frame before, and the drain reads it only 160 cycles
after a stop, when the analysis bank has been held in reset since the stop.

These are readings of the RTL, not proofs. As a check, a scratch copy of the
sign-off's mutant bench (built with its own build command from
``mutants/bench0``, with a probe bound into the testbench, not kept in the
project) hashed every output of ``u_port_0`` (``band_out_*`` on each falling
core edge, ``tx_*`` on each falling tx edge and ``ring_out_*`` on each falling
ring edge) through each of the eleven runs. With mutant 0, 13, 16 or 106 on,
every hash equalled the hash without a mutant at every 1,000th core cycle and
at the end, while mutants 1 and 10 changed it in the runs that catch them.

Results
-------

The draw follows the RTL, which this work did not change, and both runs drew
the same 50 mutants. The commands were::

    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_port/before
    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_port/after

The first ran on 8955958, the second on 345de51, which adds the check above.

================  ==============  ==============  =======  ========  ===========
run               all             control         lines    branches  bench
================  ==============  ==============  =======  ========  ===========
before            26 of 30        19 of 20        99.42%   95.85%    17 of 17,
                  (86.7%)         (95%)                              215 us
after             27 of 30        19 of 20        99.42%   95.85%    17 of 17,
                  (90.0%)         (95%)                              220 us
================  ==============  ==============  =======  ========  ===========

Survivors after: 0, 13, 16 (all) and 106 (control), each with the reason
above. ``python3 model/test_model.py`` gives 42 passed, 0 failed.

The top's draw was run once with the new bench, and not before it::

    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_bench_port/top_after

Its twelve runs pass (32 of 32 items, 285 us simulated), coverage is 99.54%
of lines and 96.51% of branches, and the draw catches 25 of 30 over all
modules and 17 of 20 in control logic. The survivors are release 1.2's eight
(0, 11, 12, 20 and 29, control 93, 99 and 105), so the top lost no catch. Its
mutant row stays open, since 25 of 30 is below the bar of 85%. The new check
restarts port 0 alone, so it catches a drain one cycle short in ``u_port_0``
and in no other partition of the top.

The whole CI (``.ci/run``) was not run. Its two bench steps run these draws,
which take 5 us more per bench pass.

Not checked
-----------

The edge counts of the new statement hold for rx edges half-way between core
edges, the only phase that the bench drives. The start after an enable that
comes after the drain has ended is not timed by any run. The branch that a
disable takes while a port is waking (``port_ctrl.sv:110``) is still not
covered.
