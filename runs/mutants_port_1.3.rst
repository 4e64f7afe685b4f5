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

Draws on the per-word RTL
-------------------------

Release 1.3 writes every stored word of the FIFOs and of both transforms as a
register of its own. On that RTL (commit 79f395f) the partition's draw was
run with the bench as it stood::

    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 3 --out build/m_port

Its prover now models the design. It proved four mutants equivalent and
replaced them, among them 0, 13 and 16 of the draw above, so those readings
now rest on a proof. The draw caught 29 of 30 over all modules and 19 of 20
in control logic. The mutated netlist stands for the module ``ffbr_port``, so
a mutant is in all eight partitions of the bench at once.

=======  ==============================================  ===================================================
mutant   change                                          outcome
=======  ==============================================  ===================================================
5        ``async_fifo.sv:91``, ``write_take &&           caught by ``strobe_sweep`` after the change below
         write_rst_n`` stuck at 1 for word 0 of the rx
         FIFO
107      ``analysis_bank.sv:334``, bit 0 of the next     survives, changes no output (mutant 106 above, at
         value of ``output_group`` inverted in every     the same line)
         cycle
=======  ==============================================  ===================================================

Word 0 written on a refused write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 5, word 0 loads whenever its gate opens, which is on every write
while the write pointer stands at word 0, whether the FIFO takes the sample
or not. A sample that arrives while the FIFO is full with the pointer at
word 0 then takes the place of the oldest unread sample, which the interface
manual forbids (rx FIFO overflow). The other half of the mutant, a write
during the write side's reset, is not seen, since an rx reset resets both
sides and the first write after it goes to word 0 again.

Only the overflow of ``strobe_sweep`` compares the output through an
overflow. ``reset_core`` overflows the rx FIFOs too, but checks the sticky
bits alone there. In ``strobe_sweep`` every port started its run of two
levels at stream sample 1,600, so every FIFO met the overflow at the same
count of samples written, and at that count the mutant changed no sample that
was still to be read. Each port now starts its slip and run at
sample 1,600 + p (``OVERFLOW_RUN + b`` in the bench, ``OVERFLOW_RUN + port``
in ``tb/make_vectors.py``), so across the eight ports the FIFO fills with its
write pointer at each of the eight words, and the four expected outcomes
(3 to 6 samples of the second level kept) are moved with it. Port 0's
overflow is unchanged.

A scratch copy of the partition's mutant bench was built with the command in
``mutants/bench0/build.log.cmd`` on this clone's sources and not kept. Before
the change ``strobe_sweep`` passed on mutant 5. After it, ports 3, 4 and 5
match no outcome::

    rx overflow: port 3 compared 289 samples, differs from the expectations in 180, 183, 177 and 177, 0 gaps
    ERROR: rx overflow: port 3 output matches none of the expected outcomes
    ERROR: rx overflow: port 4 output matches none of the expected outcomes
    ERROR: rx overflow: port 5 output matches none of the expected outcomes
    BENCH FAIL (3 errors)

With no mutant every port matches expectation 1 (four samples of the second
level kept) and the run passes. The mutants that ``strobe_sweep`` caught in
the draws before still fail it on the new bench: the partition's 4 (``rx_link.sv:70``) and,
on the top's netlist, tops 15, 95 and 109.

Mutant 107
~~~~~~~~~~

Mutant 107 is mutant 106 of the draw above, at the same line. The
per-word rewrite changed only the storage of ``fft20``, not ``done_pending``,
``done_parity`` or ``busy``, so the reasoning above holds. The command's prover
tried it again without a result, so it stays in the count.

Results on the per-word RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws were then run with the new bench (commit 6f770df) on the same
RTL::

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

Each draw holds the same mutants as before. Mutant 5 is caught by
``strobe_sweep`` and mutant 107 is the partition's only survivor. The top
lost no catch (``runs/mutants_top_1.3.rst``). Coverage leaves the same lines
and branches uncovered, the bench figures are unchanged, and
``python3 model/test_model.py`` gives 42 passed, 0 failed.

Not checked
-----------

The edge counts of the new statement hold for rx edges half-way between core
edges, the only phase that the bench drives. The start after an enable that
comes after the drain has ended is not timed by any run. The branch that a
disable takes while a port is waking (``port_ctrl.sv:110``) is still not
covered.

Mutant 107 rests on the reading of the RTL above, not on a proof. How the
common start of the overflow hid mutant 5 was not probed inside the FIFO. The
bench shows only that no port failed with the common start and that ports 3
to 5 fail with the staggered one.
