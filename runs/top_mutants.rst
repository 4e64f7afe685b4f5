Top mutants: frame parity and the control survivors
===================================================

The top's control mutants stood at 14 of 20 (70%), exactly at the bar. The
interface manual did not say what the output frame parity Q is after a core
reset, so ``edge_tone`` accepted either sign on the routes with an odd shift.
Three survivors waited for statements in the same way. Top 1 (the wake
counter of port 4 counting past 4) delays a start only when a link clock was
stopped across a disable, and no time from an enable to the first sample was
given. Top 102 (output 0's sample stage not cleared by its top enable) changes
what an output sends after its BEAM_ENABLE bit is cleared in mid-frame, which
was not stated. Top 108 (port 1's rx read pointer published one entry ahead
between reads) makes a full FIFO keep one sample more, and the bench accepted
four counts because the number that a full FIFO drops was not given.

Statements
----------

The interface manual now gives, from the RTL at c283d39 (sections Frame
parity, Start while a link clock is stopped, rx FIFO overflow and Top
registers):

- P of frame m is m mod 2, counted from the port's start (the first enable
  after a core reset, or an enable after a disable). rx, tx and ring resets
  and the beam's BEAM_ENABLE bit leave the count running.
- Q is 0 after a core reset and toggles at every strobe that the switch takes,
  so the first strobe after a core reset opens a frame with Q = 1. Strobes
  that come while no swap is armed and every BEAM_ENABLE bit has been clear
  for 12 core cycles are ignored, because the switch's clock is gated off.
- Frame m is complete in the switch 276 + 80 m to 290 + 80 m core cycles after
  the rx edge that took x[0]. A probe in a scratch copy of the bench saw
  279.6 to 285.6 cycles from that edge to the first strobe that can latch the
  frame, over every start in the runs of the bench.
- A port enabled again while a link clock is stopped takes x[0] on edge 6 or 7,
  counting the first rx edge at which both clocks run as edge 1.
- A full rx FIFO drops the sample and never takes the place of an unread one.
  A read frees its entry for the write side from the fourth rx edge after it.
- A frame that a BEAM_ENABLE clear cuts short is never completed, not even
  when the bit is set again.

The model numbers output frames by strobe (``output_parity``) and takes, for
each beam, the strobe that latches its frame 0 (``first_strobe`` of
``switch`` and ``channelizer``). ``python3 model/test_model.py`` gives 39
passed, 0 failed, and ``python3 tb/make_vectors.py`` changes only the vectors
of the four runs below.

Checks
------

``edge_tone`` now swaps the map at the first strobe that the switch takes,
stops the strobe while it enables the ports, starts beams 4 to 7 exactly one
frame after beams 0 to 3 and restarts the strobe half a frame from the
completion window. It checks the strobe numbers from the start times and then
one outcome, exactly::

    edge tone: frame 0 of beams 0 to 3 meets strobe 3 of the switch, of beams 4 to 7 strobe 4

``workload`` checks that the completion that its calibration locates (35.0 to
44.6 cycles after a start, modulo a frame) meets the window. ``enable_toggle``
stops both link clocks of every port in traffic, disables and enables the
ports, and lets the clocks return 60 cycles after the enable. Regions 1 to 3
start the model on rx edges 6, 7 and 8, and each port must match one of the
two that the statement allows. ``strobe_sweep`` overfills the rx FIFOs at
eight times the rate instead of twice, where a write side that sees a read too
early overwrites an unread sample. ``disable_mapped`` clears output 0's top
enable in mid-frame, requires exact zeros and then the model from zero history
after the bit is set again. On the mutated netlist of the draw::

    ERROR: link restart: port 4 output matches none of the expected outcomes
    ERROR: rx overflow: port 1 output matches none of the expected outcomes

Results
-------

Both top runs are on the RTL at c283d39, the first with the bench as it stood
and the second with the bench above. The draw follows the RTL, so both judge
the same mutants. The commands were::

    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h_bench3/top_before
    signoff run signoff/ffbr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h_bench3/top_after
    signoff run signoff/ffbr_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h_bench3/port_after

==============  ============  ===========  ======  ========  ========
run             all           control      lines   branches  bench
==============  ============  ===========  ======  ========  ========
top_before      27 of 30      14 of 20     99.66%  99.21%    32 of 32
                (90.0%)       (70%)
top_after       28 of 30      15 of 20     99.66%  99.21%    32 of 32
                (93.3%)       (75%)
port_after      29 of 30      19 of 20     99.58%  99.23%    18 of 18
                (96.7%)       (95%)
==============  ============  ===========  ======  ========  ========

The partition's draw had one mutant in each group proved equivalent and
replaced. Its survivors are the two of the earlier bench: port 10 (a disable
while the port waits for rx samples drains for 159 cycles instead of 160) and
port 103 (the transform group counter is 1 while stopped, and set to 0 before
its first use). No partition run was made with the bench as it stood, so the
partition has no before column here.

The twelve runs simulate 210 us instead of 206 us and take about 10 s. The
bench figures are unchanged: latency 1,472 cycles, a sample every 8 cycles and
a transform every 80.

Survivors
---------

Top 0, 19, 92, 99, 100 and 104 change only an address pin while its memory is
idle, clock activity, or a register that is replaced or not taken before use,
so no test at the pins can see them (reasons in
``tests/cases/bench/README.rst``). Top 102 breaks the new statement only when
the BEAM_ENABLE clear takes effect in the one core cycle of the 80 in which
the frame's last sample is in the read section's data stage. A ring write
reaches the core through a synchronizer, so the bench can aim it only to
within a few cycles, and ``disable_mapped`` meets that cycle by chance. A
sweep of all 80 phases, each with a flushed synthesis history, would take
about 80,000 core cycles, beyond the bench's 50 us watchdog.

Not checked
-----------

The edge at which a restarted port takes x[0] is given as a pair because
synchronizers decide between them in silicon, and the simulation shows one
edge for each port. The rx FIFO's fourth edge is read from the RTL, and the
bench checks its consequence, the order and count of the samples kept, but not
the edge itself. The slip at eight times the rate is a stress of the crossing, faster than any
link runs. The branch that a disable takes while a port waits in its start
(``port_ctrl.sv:110``) is still not covered.
