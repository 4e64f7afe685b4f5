Nisaetus-FFBR specification
===========================

Nisaetus-FFBR is an eight-beam flexible frequency-band reallocation (FFBR)
channelizer in ASAP7. Eight identical port partitions (``ffbr_port``,
instances ``u_port_0`` to ``u_port_7``) each split one beam into 20 subbands and
rebuild one outgoing beam. The top (``ffbr_top``) holds the subband switch,
which routes any of the 160 input subbands to any of the 160 output slots.

The core clock runs at 1.2 GHz (period 0.8333 ns), eight times the sample rate
of 150 MS/s. One sample enters and one leaves each port every 8 core cycles. A
frame is 80 core cycles: ten samples per port and one 20-point transform in
each direction.

The filter-bank structure, the 4 x 5 factoring of the transform and the word
lengths follow "VHDL Implementation of Flexible Frequency-Band Reallocation
(FFBR) Network" (chapters 1 and 4) and "Contributions to Flexible Multirate
Digital Signal Processing Structures" (chapter 4). The pins, registers and the
ring protocol are given in ``doc/interface.rst``.

Data flow
---------

In each partition a sample enters on ``rx_data`` in the rx clock domain and
passes an 8-entry asynchronous FIFO into the core domain. The analysis bank
keeps the last 20 x TAPS samples in a delay line, forms the 20 polyphase
branch sums once per frame and hands them to the forward transform. The
transform's 20 outputs leave the partition as ten 64-bit words on
``band_out``. The switch in the top writes every beam's words into the reorder
buffers of every output, and at each frame strobe it reads, for each output,
the 20 subbands that the map selects and sends them to that output's partition
on ``band_in``. The partition's inverse transform and synthesis bank rebuild
ten output samples per frame, which leave through a 16-entry asynchronous FIFO
on ``tx_data``.

=====================  ==========  ========================================================
unit                   clock       function
=====================  ==========  ========================================================
``rx_link``            rx, core    input register, 8-entry asynchronous FIFO, sample read
``analysis_bank``      core        analysis delay line, two complex MAC lanes, rounding
``coef_store``         core        64x64 two-port prototype store, one read port for both banks
``fft20``              core        20-point forward transform, radix 4 then radix 5
``ifft20``             core        20-point inverse transform
``synthesis_bank``     core        transform history delay line, two complex MAC lanes, output order
``tx_link``            core, tx    16-entry asynchronous FIFO, output register
``ring_node``          ring, core  ring register stage, configuration and status registers
``port_ctrl``          core        sample tick, frame counter, enables, root clock gates, sticky errors
``band_switch``        core        write buses, reorder buffers, frame slots, map banks, read sections
``top_ctrl``           ring, core  the top's ring node and registers
=====================  ==========  ========================================================

Every technology cell stands behind a wrapper: ``delay_ram``
(fakeram7_128x64), ``coef_ram`` (fakeregfile_64x64), ``reorder_ram``
(fakeregfile_128x64, top only), ``clock_gate`` (ICGx1), ``sync_2ff`` and
``reset_sync``. The project's own behavioural models of the three memories
carry the pin names of their LEF views (``rtl/wrap/models``).

Number formats and rounding
---------------------------

A sample is complex, with 16-bit two's complement I and Q, I in bits 31:16 and
Q in bits 15:0. Subband samples have the same format, two to a 64-bit word.
Prototype coefficients are 16-bit two's complement with 14 fraction bits
(Q2.14), so the range is -2 to just under 2.

Every rounding in the design adds half of the last kept bit and shifts right
arithmetically (round half up). Written ``rnd(v, s)``, it is
``(v + 2^(s-1)) >>> s``. Every result that is cut back to 16 bits is then
saturated, ``sat(v)`` being v clamped to -32768 and 32767. I and Q are treated
alike and apart, except where a complex product mixes them.

Analysis bank
-------------

TAPS is the number of taps per polyphase branch, an RTL parameter of
``ffbr_port`` and its banks, set to 6. The prototype h has length
L = 20 x TAPS. Elaboration fails for TAPS outside 4 to 6, because the delay
lines hold neither the depth nor the bandwidth beyond 6 (see Memories).

The input samples are numbered x[n] from the first sample that the core reads
after the port starts (see Start and enable). Samples before it are zero,
whatever the delay line holds. Frame m holds x[10m] to x[10m+9]. Once its last
sample is in, with N = 10m + 9, the bank forms for every branch p = 0 to 19::

    u[p] = sat(rnd(sum over t = 0 .. TAPS-1 of h[p + 20t] * x[N - p - 20t], 14))

The sum is exact (a 36-bit accumulator suffices). The frame's shift parity is
P = m mod 2. The transform input is the branch sums reversed and rotated by
10P + 1::

    v[n] = u[(10P - 1 - n) mod 20]        n = 0 .. 19

The reversal centres channel k of the transform on k/20 of the sample rate
(7.5 MHz steps, channel 10 at the Nyquist edge). The rotation by ten on odd
frames removes the alternating sign that a decimation by ten puts on odd
channels. The extra rotation by one cancels the phase step of 2 pi / 20
between neighbouring channels that a prototype of length 20 x TAPS leaves,
since its delay is one sample short of a multiple of 20.

Lane 0 forms the even branch and lane 1 the odd branch of each pair
(p = 2q and 2q + 1, q = 0 to 9). Both read one delay-line word, which holds
x[2j] in bits 31:0 and x[2j+1] in bits 63:32, because x[N - 2q - 20t - 1] and
x[N - 2q - 20t] are always such a pair.

Forward transform
-----------------

``fft20`` computes X[k] = (1/20) sum over n of v[n] e^(-j 2 pi n k / 20) in
fixed point, with n = 5 n1 + n2 and k = k1 + 4 k2 (n1, k1 = 0 to 3; n2, k2 = 0
to 4).

1. Radix 4 for each n2 and k1: ``A = sum over n1 of v[5 n1 + n2] * (-j)^(n1 k1)``,
   exact, then ``a[n2][k1] = sat(rnd(A, 2))``.
2. Twiddle: ``b[n2][k1] = a[n2][k1]`` where n2 k1 = 0, else
   ``sat(rnd(a * T, 15))`` with T = e^(-j 2 pi n2 k1 / 20) in Q1.15. The
   complex product is formed exactly (``ar Tr - ai Ti``, ``ar Ti + ai Tr``)
   before the rounding.
3. Radix 5: ``X[k1 + 4 k2] = sat(rnd(sum over n2 of b[n2][k1] * C[(n2 k2) mod 5], 15))``
   with C[i] = 0.2 e^(-j 2 pi i / 5) in Q1.15, the sum of all ten real
   products formed exactly before the rounding.

Constants are rounded to the nearest integer from their real value times 2^15
(T) or 2^15 (C, which includes the factor 0.2). No constant lies on a half.

The frame's ten ``band_out`` words leave exactly four core cycles apart. Word w
(0 to 9) holds X[2w] in bits 31:0 and X[2w+1] in bits 63:32. Word 9 has
``band_out_last`` set and ``band_out_parity`` equal to P.

Inverse transform
-----------------

``ifft20`` collects the 20 samples Y[k] of one output frame from ``band_in``
(channel k is the k-th sample after and including the one with
``band_in_first``) and computes z[n] = (1/4) sum over k of Y[k]
e^(+j 2 pi n k / 20), with k = 5 k1 + k2 and n = n1 + 4 n2:

1. Radix 4: ``A = sum over k1 of Y[5 k1 + k2] * (+j)^(k1 n1)``, then
   ``a[k2][n1] = sat(rnd(A, 2))``.
2. Twiddle: ``b[k2][n1] = a`` where n1 k2 = 0, else ``sat(rnd(a * T', 15))``
   with T' = e^(+j 2 pi n1 k2 / 20) in Q1.15.
3. Radix 5: ``z[n1 + 4 n2] = sat(rnd(sum over k2 of b[k2][n1] * D[(n2 k2) mod 5], 14))``
   with D[i] = e^(+j 2 pi i / 5) in Q2.14 (D[0] = 16384).

The rotation by ten that odd output frames need is applied in the switch
ahead of the inverse transform (see Subband switch), where it is an exact
negation, so the synthesis uses z as it comes.

Synthesis bank
--------------

The synthesis works on frames of z, one per frame period of the partition.
The newest is the frame that the inverse transform finished before that
period started, or a frame of zeros if none arrived. Frames before the first
period after the port started are zero. Output sample r (0 to 9) of period m
is::

    y[10m + r] = sat(rnd(sum over l = 0 .. 2 TAPS-1 of h[r + 10 l] * z_(m-l)[(r + 10 l) mod 20], 13))

that is, TAPS terms from z[r] at even lags and TAPS terms from z[r + 10] at odd
lags, with a gain of 2 in the rounding. Lane 0 forms the even outputs and
lane 1 the odd ones. History words hold z[2j] in bits 31:0 and z[2j+1] in bits
63:32, so each lane pair reads one word a cycle.

Gain and headroom
-----------------

The prototype is a linear-phase lowpass of length 20 x TAPS whose squared
responses, shifted by whole channels, add to one. It is flat to 1/80 of the
sample rate, 3 dB down at the channel edge (1/40) and in its stopband from
3/80, so neighbouring channels add to unity gain at a channel edge and the
aliases of the decimation by ten fall in the stopband. Its coefficients sum
to 20 (327,680 in Q2.14). ``model/prototype.py`` designs and
quantizes it, and writes ``tests/cases/prototype_taps6.hex``.

A tone inside one channel reaches that channel's subband at its own
amplitude, since each polyphase branch has a gain near one and the transform
divides by 20. Through the inverse transform (a gain of 1/4 on one channel)
and the synthesis (a gain of 2 times the branch sum of 2), a route through one
channel therefore has unity gain. The inverse transform saturates only where the
routed subbands of one output frame add coherently to more than four times
full scale, for example one channel copied into all 20 slots from about
-14 dBFS. With the identity map a full-band signal first saturates in the
analysis branch sums, at -0.75 dBFS peak for one tone in every channel
(model run ``python3 model/test_model.py``).

Frame schedule
--------------

``port_ctrl`` counts the frame cycle from 0 to 79. The counter holds at 0 until
the first sample is read after a start, so that sample is x[0] and is read at
cycle 0. Samples are then read at cycles 0, 8, ..., 72 of every frame.

Each frame period has a MAC window of 60 cycles and a write window of 20. In
the MAC window each bank reads one delay-line word a cycle, and the two banks
read the coefficient store on alternate cycles (30 reads each). In the write
window the analysis bank writes the five words of the frame just received, the
synthesis bank writes the ten words of the newest transform frame (or zeros),
and the coefficient store takes a pending configuration write. No memory is
read and written in one cycle on one address.

The windows sit in the frame cycles below, counted for the frame m whose
samples were read in that period. The analysis MAC of frame m runs from cycle
76 of period m into period m + 1, so its window straddles the period
boundary. A transform frame counts for the synthesis period that starts after
cycle 65 if its done pulse came at cycle 64 or earlier. Its ten words wait in
spare words of the coefficient store, written as they arrive, and are read
back in the write window into the synthesis delay line. A staged frame is used
once: the read-back clears its record, and so does a stop of the frame
counter, while the inverse transform is held in reset until the counter
runs, so nothing from before a start is staged.

==================================  ==============================================
step                                frame cycles
==================================  ==============================================
analysis line writes                61 to 64 and 75 (words 5m to 5m + 4)
analysis line reads                 76 + 6q + t, that is 76 to 79 and 0 to 55
analysis coefficient reads          odd cycles 75 to 53
synthesis coefficient reads         even cycles 76 to 54
staging writes                      store word 32 + 16a + j a cycle after word j arrives (a alternates by frame)
staging reads                       65 + j for word j of the newest frame done by cycle 64
coefficient store write             one cycle in 55 to 74 without a staging write
transform input v                   u[2q] at 8 + 6q, u[2q + 1] at 9 + 6q; done at 63
synthesis line writes               67 to 76, word j two cycles after its staging read (or zeros)
synthesis line reads                77 + 12q + 6o + t (o = 0 even, 1 odd lags)
output samples y[10m + r]           16 + 8r of period m + 1 for r = 0 to 7, then 0 and 8 of m + 2
==================================  ==============================================

At TAPS 4 and 5 each tap group keeps its six cycles and the taps from TAPS to
5 are masked (no read, a zero coefficient).

Coefficient store
-----------------

At TAPS = 5 both banks run the schedule of TAPS = 6 with a sixth tap of
zero, so the coefficient reads keep their alternate cycles. Each branch pair
q (0 to 9) has K = ceil(TAPS / 2) words, at addresses
K q + c for c = 0 to K - 1. Word K q + c holds h[2q + 40c], h[2q + 1 + 40c],
h[2q + 20 + 40c] and h[2q + 21 + 40c] in bits 15:0, 31:16, 47:32 and 63:48,
that is taps 2c and 2c + 1 of branches 2q and 2q + 1. A tap number of TAPS or
more holds zero. Words 32 to 41 and 48 to 57 are the two staging areas of the
inverse transform's output, used in turn by successive frames, so
coefficients use words below 32 only. The synthesis uses, for outputs r = 2q and 2q + 1, the words
of pair q for its even lags and those of pair q + 5 for its odd lags, so both
banks read whole words in one layout.

Memories
--------

=========================================  ===============================================  ===================
memory                                     accesses per frame (TAPS = 6)                    words used
=========================================  ===============================================  ===================
analysis delay line, 128x64 single-port    60 reads, 5 writes                               65 of 128
synthesis delay line, 128x64 single-port   60 reads, 10 writes                              125 of 128
coefficient store, 64x64 two-port          30 reads per bank, 10 staging writes and reads   50 of 64 (30 coefficients, 20 staging)
reorder buffer, 128x64 two-port, each      at most 40 writes, 20 reads                      120 of 128
=========================================  ===============================================  ===================

The analysis line is a circular buffer of sample pairs, word j at address
j mod 128. It holds the 60 words of the window and the five words being
written. The synthesis line is allocated in half-frame slots of five words:
the lower half (s[0] to s[9]) of frame f goes to slot (2f) mod (4 TAPS + 1)
and the upper half to slot (2f + 1) mod (4 TAPS + 1), at addresses 5 x slot to
5 x slot + 4. A slot is rewritten two frame periods after its last lag has been read. At
TAPS = 7 the synthesis line would need 145 words and 80 of 80 cycles, which is
why TAPS is limited to 6.

Every memory reads one cycle after its address, as the LEF views' Liberty
gives. A read and a write of one address in one cycle are an error in the
project's models of the two-port memories, and the memories' data is
undefined there.

Start and enable
----------------

A partition is disabled after core reset. While it is disabled its rx and tx
FIFOs are held in reset on both sides, the frame counter stops, and the root
clock gates of its core, rx and tx branches close once the reset has been
seen on each branch. When it is enabled the gates open, the FIFOs start empty,
and the core skips sample reads until the rx FIFO holds four entries. The
first sample read is x[0], and the frame counter starts with it. Both banks
then count frames from zero, so history from before the start is never used.
A sample read from an empty FIFO is zero and sets the sticky rx underflow bit.
A sample written to a full FIFO is dropped and sets the sticky rx overflow
bit. The tx side starts sending once its FIFO holds four entries, and sends a
sample every tx clock cycle after that. An empty tx FIFO gives ``tx_valid``
low and sets the sticky tx underflow bit.

A disable takes effect at a frame boundary. The frame counter stops at the end
of the frame in progress, and the port then drains. In the drain the
transforms finish that frame and it is sent on ``band_out``. The gates close
after the drain. Every frame whose ten samples were read before the disable is
sent. A port is idle when both its CTRL.ENABLE and its BEAM_ENABLE bit in the
top are clear.

Subband switch
--------------

Each partition sends ten words per frame, one every four cycles. Two write
buses run along the switch band, the north bus for ports 0 to 3 and the south
bus for ports 4 to 7. Each bus gives each of its ports a fixed slot every four
cycles, gathers the words towards the west end and then broadcasts them back
east past all four columns, with one register per partition pitch each way.
The north bus writes buffer A and the south bus buffer B of every output, so
every output holds all 160 subbands of the last frames in its own two
buffers. A buffer holds three frame slots of ten words for each of its four
source beams, at address 30 b + 10 slot + w for source beam b of its row.
A source beam's slot is marked complete once the farthest buffer has been
written, and the next frame of that beam goes to the next slot.

The frame strobe is captured in a register at the west end. At each strobe the
switch latches, for every source beam, its newest complete slot and that
slot's parity, and toggles the output frame parity Q. Each output then reads
its 20 mapped subbands from the latched slots, one every four cycles, and
sends them on ``band_in``, the first with ``band_in_first``. The read
path negates a sample (with saturation) when exactly one of two conditions
holds: the source channel is odd and the source slot's parity P differs from
Q, or the output slot is odd and Q is 1. The first condition aligns the
source's frame phase with the output's, so a route gives the same samples
whatever the phase between the source beam and the strobe (negated for an odd
shift between channel and slot, as a delay of one frame gives a signal moved
by an odd number of channels). The second is the output frame's rotation by
ten, done here where it is exact rather than after the inverse transform. A source beam that completed no
frame since the previous strobe, or whose top enable is clear, reads as zero,
so a frame is never sent twice and a disabled beam is never replayed. A frame
that completes in the cycle of the strobe register belongs to that strobe.

The strobe comes every 80 core cycles. A missing strobe leaves every output
without a frame for that period, which the synthesis fills with zeros. A
strobe 77 to 79 cycles after the one before cuts nothing. The frame in
progress is sent whole, the next begins one to three cycles after its last
sample, and the inverse transform takes both exactly. An earlier strobe cuts
short the output frame in progress. A map entry whose channel is 20 or more
reads as zero.

With W = 36 cycles for a frame's words before completion and a read path delay
of at most delta = 20 cycles after the strobe, a latched slot is rewritten at
the earliest 85 - W - delta cycles after its last read. The testbench asserts
that no buffer read meets a write of the same address.

Map and swap
------------

The map holds, for each of the 160 output slots, the source beam (bits 7:5) and
channel (bits 4:0). It has two banks of 1,280 bits in the top's core domain.
Ring writes go to the shadow bank. A swap command arms the swap unless a map
write has been dropped since the last swap command that armed a swap or the
last clear, in which case it sets the swap-refused bit and the active bank
stays. An armed swap takes effect at the next strobe. A swap command while a
swap is armed leaves it armed, and one swap is taken at that strobe. One
bank-select register drives every output through a register pipeline of
equal depth, so all eight outputs change map in the same frame. Map writes
that arrive while a swap is armed are refused and recorded
as dropped. SWAP_ARMED stays set for 20 core cycles after the strobe that
swaps, until the read sections have finished with the old bank, so no write
reaches the bank that the last frame is still reading. A clear command removes the dropped record, so a host that saw a
refusal clears it, rewrites the whole shadow bank and swaps again. After core
reset both banks hold the identity map (output o, slot k from beam o,
channel k) and bank 0 is active.

Configuration ring
------------------

The ring is 16 bits wide on ``ring_clk`` at 100 MHz. It runs from the top's
node through ``u_port_0`` to ``u_port_3``, then ``u_port_7`` to ``u_port_4``,
and back to the top. A partition node adds two register stages (the input capture at the
partition edge and the node's output register) and the top's node one. Nodes
are addressed by a hop count that each node decrements, so all partitions are
identical.
``doc/interface.rst`` gives the packets and registers.

Clocks, resets and crossings
----------------------------

================  ====================  ==========  ===============================
clock             source                period      domains
================  ====================  ==========  ===============================
``core_clk``      payload PLL, west     0.8333 ns   every partition's core, switch
``rx_clk_N``      converter link N      6.6667 ns   rx domain of partition N
``tx_clk_N``      converter link N      6.6667 ns   tx domain of partition N
``ring_clk``      housekeeping, west    10 ns       ring nodes
================  ====================  ==========  ===============================

The clocks are mutually asynchronous in the functional mode. rx and tx are
frequency-locked to the core at one eighth of its rate but of unknown phase.

Each partition has root clock gates on its core, rx and tx branches. A gate
opens for the port enable, for a pending configuration write (core branch),
and around every reset of its branch: it opens as a reset asserts and stays
open until the reset has been released for four cycles of the branch clock,
so a synchronous reset always reaches the flops behind it. The enables are
synchronized on the ungated clock of each branch. In the top, the gates of the
map banks also open during core reset.

Each clock domain has its own active-low reset pin, asserted asynchronously and
released through a synchronizer in each partition and in the top. The logic
uses the synchronized resets synchronously, so scan flops need no reset pin.
A reset of one side of a FIFO or handshake resets that crossing on both sides,
and no port accepts a transfer while the logic behind it is in reset.

===================================  ==================================================
crossing                             scheme
===================================  ==================================================
rx to core, core to tx               asynchronous FIFO, Gray pointers through two-flop synchronizers, data qualified
ring to core, core to ring           request and acknowledge toggles through synchronizers, data qualified
enable to root gates                 two-flop synchronizer on the branch's ungated clock
status to the ring                   two-flop synchronizer per quasi-static status bit
ring reset to the queue's core side  two-flop synchronizer on the ungated core clock
resets                               reset synchronizer per domain, partition and top
===================================  ==================================================

Test
----

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and
``test_mode`` are 1, the tester drives every clock pin at 100 MHz, and
``test_mode`` holds the root gates open and the reset synchronizers inactive.
Each partition has 12 chains and the top 8, none over 700 flops. A chain
passes from one clock domain to the next through a lockup latch. The top
brings every chain to the west edge. Chains are stitched by location at
placement; at the top, each chain segment between lockup latches is walked
again once the clock tree stands, leaf by leaf, so that neighbours on a chain
mostly share their clock leaf and shift mode needs few hold buffers. No flop
changes chain in that step.

Floorplan
---------

The partition is a rectangle of 146.6 x 97.2 um (1.51:1), 360 rows high, with
its core at 54% utilization and routing on M1 to M6. Analysis runs down the
west half, from the rx pins through the analysis delay line and the forward
transform to ``band_out``. Synthesis runs up the east half, from ``band_in``
through the inverse transform and the synthesis delay line to the tx pins. The
two delay lines sit against the west and east edges with their pins facing
inward (the west one mirrored), and the coefficient store sits on the centre
line between the banks. Each memory has a 2 um halo and a 4 um strip beside
its pin edge that is kept for hold buffers.

============  ===================================================================
edge          pins
============  ===================================================================
north         ``rx_*`` in the west half, ``tx_*`` in the east half, each with its clock and reset
south         ``band_out_*`` west, ``band_in_*`` east, core clock and reset, ring clock and reset, scan and test in the centre
west          ``ring_in_*``, in the eighth of the edge next to the band
east          ``ring_out_*``, in the eighth of the edge next to the band
============  ===================================================================

The top is 602.6 x 250.6 um. It places ports 0 to 3 in the north row in R0
and ports 4 to 7 in the south row in R180, west to east, so that every partition's rx and tx edge
faces its converter links and the ring runs between neighbours. Channels
between partitions are 2.16 um and hold no logic. The switch band between the
rows, 51.8 um high, holds each output's two reorder buffers in that output's column, with
their pins facing each other, and the frame-strobe register and the ring node
at its west end. The 8.64 um of rows above and below the buffers carry every
horizontal wire past them, since a buffer leaves only M6 free. The map banks
are left to the placer, because each read section takes all 20 entries of its
map slice in parallel. The core clock, frame strobe, ring, scan and test pins enter on the
west edge, and each beam's rx and tx pins on the outer edge next to its
partition, in the order of the partition's pins at one M5 track in four and
clear of the top's M5 straps. The 2.16 um margin between each row of
partitions and the outer edge holds a strip of four rows, 0.54 um clear of the
die edge and of the partitions, with the rx and tx port buffers, each between
its pin and its partition pin. The strip's rails reach the mesh through the
M5 straps, one M8 VDD strap over the rows and a pair of 0.288 um M6 straps,
which the M7 straps cross. The M8 straps keep 0.5 um or more from every
partition edge, since the M5 straps reach out to them. The top routes
signals on M1 to M7 and power on M8 and M9. Each reorder buffer has a
2.16 um halo and M5 supply straps of its own, at least 1.7 um from either edge, and the
band's straps stop at the halo. The west-facing buffer of each pair stands so that the
nearest M5 track passes 8 nm outside its pin edge.

The partition's outline below is fixed at RTL freeze, and the partition's floorplan
sets its rows and sites rather than deriving them from the cell area. The top's outline
grew by 4.32 um in height after the freeze, for the port buffer strips. The partition's standard-cell rows fill its
core; the top's rows lie in the switch band and the two port buffer strips, since the
partitions cover the rest of its core.

==========  ==========================  ====================================
level       die (um)                    core (um)
==========  ==========================  ====================================
partition   0 0 146.556 97.200          1.080 1.080 145.476 96.120
top         0 0 602.640 250.560         0.000 0.540 602.640 250.020
==========  ==========================  ====================================

RTL freeze
----------

The RTL is frozen at the commit that first gives both levels a routed layout
and a whole sign-off run. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the change names it. The last change
before the freeze registered the top's swap-busy status ahead of its
synchronizer, which the sign-off crossing check had found sampling the gates
that form it.

One change was made after the freeze, for design review finding P2. The output
frame parity was carried from the switch's read sections over ``band_in_parity``
into each partition and through the inverse transform to the synthesis bank,
which never read it. The path is removed, with the pin. It held 40 flops at the
top and 40 in the partitions, which synthesis had already removed there (cell
counts in ``runs/rtl_band_parity.rst``).

Sizes and budgets
-----------------

The first synthesis of the partition at TAPS = 6 gave 43,319 cells with 9,226
registers (``make synth-port``), more flops than 12 chains of 700 hold. With
the inverse transform's output staged in the coefficient store instead of two
flop buffers, it gives 38,966 cells with 8,005 registers. The top's own logic
has about 20,000 cells and 5,431 registers once the switch takes each word
straight from the partition's held output. The planned 28,000 and 14,000 cells
are therefore corrected to 39,000 and 20,000. TAPS moves the count only through the schedule counters, since the
lane count is fixed and the taps lie in the memories: at 4, 5 and 6 taps the
partition synthesizes to 38,972, 38,779 and 38,966 cells (``make synth-port
TAPS=N``). No choice of TAPS comes near 28,000, and the three counts lie
within 0.5% of each other, so TAPS stays at the planned 6, which gives the
prototype its best stopband, and the planned size is corrected instead. The partition outline above is sized from the placed
cell area at 54%.

======================================  ==================================================
item                                    budget
======================================  ==================================================
core insertion (limit 590 ps)           top trunk 300 ps, partition tree 250 ps, margin 40 ps
core skew (limits 80 and 100 ps)        60 ps in a partition, 20 ps between partition pins
static IR drop (limit 2.5%)             1.0% in a partition, 1.5% at the top, SRAMs at 2 mW each
scan                                    12 chains a partition and 8 at the top, at most 700 flops each
latency at TAPS = 6 (limit 1,600)       prototype delay 880 cycles (110 samples), processing at most 620
======================================  ==================================================

The prototype's impulse response peaks at 110 samples (model run
``python3 model/test_model.py``). The processing latency is the rx crossing
(input register, synchronizer and four entries, about 43 cycles), the analysis
MAC and transform (the last ``band_out`` word about 160 cycles after the
frame's last sample), the switch (first ``band_in`` sample 10 cycles after the
strobe, the last at 86) and the wait for the synthesis period, the synthesis
MAC and the tx crossing with its four-entry start. The bench's workload run
measured 1,472 cycles from an rx pin to a tx pin with the strobe placed for no
alignment wait (``signoff run signoff/ffbr_top.toml --only bench``).

The partition's port budgets follow from the top's and from the floorplan.
A ``band_out`` word and a ``band_in`` sample each cross between a register in
the partition and a register in the switch band in one core cycle of
833.3 ps less 25 ps of uncertainty. The partition keeps 253 ps (an external
delay of 580 ps) for its edge register, an output buffer, up to 60 um of wire
and half its skew budget, and the top the rest, for the channel, the wire into
the band and the register's setup. A ring word crosses between neighbouring
nodes in one ring period of 10 ns: each partition keeps 3 ns on either side
of its pin, leaving 4 ns for the top's wire, the same 4 ns that the
specification gives the host at the top's pins, so the partition's ring
budgets are 7 ns each way. The rx and tx budgets are the specification's
3.0 ns, since those pins face the converter links directly.
``doc/constraints.rst`` gives each budget with its reason.

Each partition has 235 signal pins: 70 on the north edge, 131 on the south
edge, 17 on the west and 17 on the east, so the south edge, the longest list,
has a pin pitch of about 1.1 um.
