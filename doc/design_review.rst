Design review
=============

The plan was reviewed by reading, against the requirements, before any design
work. Each finding below was shown with a concrete failing case. The table
gives the fix now in the specification and the bench run or flow run that
covers it. A second reading of the plan found the cases S1 to S4, which are
handled the same way.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
R1    high      The analysis sign on odd channels follows the       The last band_out word carries the source frame's   bench run ``edge_tone``
                source frame parity and the synthesis its own, so   parity P. The read path negates odd source
                with the strobe ten cycles earlier every odd        channels where P and the output frame's parity Q
                channel arrived negated and a tone on a channel     differ, and odd slots of odd output frames.
                edge (33.75 MHz) cancelled.
R2    high      A disabled source stayed latched and was replayed   The switch reads zeros for a source that completed  bench run ``disable_mapped``
                every frame, and a frozen valid could mark a slot   no frame since the previous strobe or whose top
                complete with stale words.                          enable is clear. A disable takes effect at a frame
                                                                    boundary after the last band_out word.
R3    high      TAPS 7 and 8 exceed the delay lines in depth and    TAPS is limited to 4 to 6 and checked at            ``tb/unit/run_banks.sh``
                accesses per frame.                                 elaboration.
R4    high      With all ports disabled the top still clocked both  Map bank gates open only for a ring write to that   idle bench run and the idle-ratio script
                map banks, the write buses, the strobe pipeline     bank; buses, strobe pipeline and buffer clocks sit
                and 16 buffer clock pins: idle ratio 30 to 45%.     behind a gate opened by any enabled beam.
R5    medium    A source's words spread over 72 cycles let the      Words exactly four cycles apart (W = 36) and a      memory model assertion in every bench run
                last read of a latched slot meet its rewrite.       read delay of at most 20 cycles after the strobe.
R6    medium    A gathering bus flowing east never brought port     Each bus gathers to the west end and broadcasts     bench run ``workload``
                3's words to columns 0 to 2.                        back east past every column.
R7    medium    Transforms dividing by 20 each left a one-channel   The inverse transform divides by 4 and saturates,   model tests and bench run ``gain``
                route at -20 dBFS.                                  the synthesis has a gain of 2.
R8    medium    Root gates closing in different cycles moved the    Both FIFOs are held in reset while the port is      bench run ``enable_toggle``
                FIFO levels at every disable and enable.            disabled; the core side starts at four entries.
R9    medium    A ring write to the coefficient store met a bank's  Coefficient writes wait for the write window of     bench run ``enable_toggle``
                read of the same word.                              the frame schedule, in which no bank reads.
R10   medium    160 back-to-back map writes overran the queue and   A swap arms only if no map write was dropped since  bench run ``map_overrun``
                the swap behind them switched to a partly stale     the last swap; otherwise it sets an error bit.
                map.
R11   medium    The latency budget counted the block wait twice     Budget recomputed with the prototype delay of 110   ``FIGURE latency_cycles`` of the workload run
                and gave the rx crossing too little.                samples (880 cycles) and the processing stages
                                                                    measured in the RTL.
S1    medium    After one dropped map write every later swap was    A CLEAR_DROP command removes the dropped record.    bench run ``map_overrun``
                refused until a core reset.
S2    medium    A map write between the swap command and the        Map writes are refused while a swap is armed and    bench run ``map_overrun``
                strobe changed the map that was about to become     recorded as dropped; SWAP_ARMED is in STATUS; the
                active.                                             strobe pipeline is clocked while a swap is armed.
S3    medium    Old delay-line contents were sent after a re-       Both banks count frames since the start and read    bench run ``disable_mapped``
                enable or core reset.                               older history as zero.
S4    medium    Synchronous resets did not reach flops behind       Each root gate opens as its branch's reset asserts  bench runs ``reset_*``
                closed root gates, so a FIFO restarted with stale   and stays open four cycles after it is released;
                pointers.                                           the top's map gates open during core reset.
====  ========  ==================================================  ==================================================  ========================

A review of the specification itself, by a reader who had no part in it,
worked cases through the frame schedule, the switch, the ring and the resets.
Its findings and their fixes follow. Budgets that it recomputed and that held
are the accesses per frame at TAPS 4 to 6, the word pairing of both delay
lines, the circular analysis buffer, the synthesis slots, the switch slot
reuse (26 cycles of margin), the negation rule, the FIFO levels, the ring
pacing, the port budgets and the pin counts.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
F1    high      A core reset cleared the acknowledge toggle, so     The queue keeps its entries through a core reset    bench run ``reset_core``
                the core replayed the last ring write after the     and the core side restarts from the ring side's
                reset (CTRL.ENABLE set again).                      toggle, so nothing is replayed.
F2    high      Writes sent during a long core reset were dropped   A drop travels in queue order with the next         bench run ``reset_core``
                and their record lost, so a later swap armed on a   accepted write, so MAP_DROPPED is set after the
                stale map.                                          reset ends.
F3    high      After a ring reset the nodes left reset on          The host waits eight ring cycles after the ring     bench run ``reset_ring``
                different edges and lost packet framing.            reset before the first word.
F4    medium    The first cycle that accepts a transfer after a     A domain accepts a transfer from the third edge     bench runs ``reset_*``
                reset was not stated.                               after its reset pin rises.
F5    medium    A drop seen in the ring node could be erased by an  The drop record travels in queue order.             ench run ``map_overrun``
                earlier CLEAR_DROP still waiting in the queue.
F6    medium    The staged coefficient word could change before     COEF_WRITE copies the word and address into the     bench run ``enable_toggle``
                the store took it.                                  pending write.
F7    medium    At TAPS 5 the coefficient reads did not fit the     TAPS 5 runs the TAPS 6 schedule with a zero tap.    ``tb/unit/run_banks.sh``
                alternate-cycle schedule.
F8    medium    The two-strobe zero rule sent a stopped source's    A source must complete a frame since the previous   bench run ``disable_mapped``
                last frame twice.                                   strobe, else it reads as zero.
F9    medium    A completion in the strobe cycle had no stated      It belongs to that strobe.                          unit test of the switch
                strobe.
F10   medium    The strobe period was not stated.                   Every 80 core cycles; a missing strobe gives a      bench, every run
                                                                    zero frame, an early one cuts the frame short.
F11   medium    A disable with the counter stopped never reached a  The counter runs to the boundary after the last     bench run ``enable_toggle``
                frame boundary, so the gates stayed open.           word, then stops, then the gates close.
F12   medium    The idle state was ambiguous at the top.            Idle means both enables of every beam clear.        idle bench run
F13   medium    The retiring map bank could be written while the    SWAP_ARMED stays set 20 cycles after the swap.      bench run ``map_overrun``
                last frame still read it.
F14   medium    Status copies sat behind the closed core gate and   Copies are refreshed on the ungated core clock; a   bench run ``idle``
                the read-after-write bound was not derived.         read 16 ring cycles after a write is current.
F15   medium    Floorplan, latency and window budgets were missing  Floorplan, sizes and budgets, and the frame         this document
                from the specification.                             schedule are now in the specification.
F16   low       The ring return latency ignored the partition's     Corrected to 18 ring cycles.                        bench, every run
                edge registers.
F17   low       The slot-rewrite margin is 26 cycles, not 29.       The margin stays positive.                          memory model assertion
F18   low       A history slot is rewritten two periods after its   Wording corrected.                                  unit test of the banks
                last read, not at once.
====  ========  ==================================================  ==================================================  ========================

Two later changes were reviewed the same way: the inverse transform's output
staged in the coefficient store instead of flop buffers, and the switch
taking each word from the partition's held output instead of a holding
register. Both were made to fit the scan target of 700 flops a chain. The
review worked every arrival phase against the write window, back-to-back
frames, coefficient writes during staging bursts, TAPS 4 and 5, and a port
disabled with a word waiting for its slot; the read and write ports, the
staging areas and the bus slots held.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
V1    medium    A staged transform frame could be read back again   The read-back clears a frame's record, a stop of    bench runs ``enable_toggle`` and ``disable_mapped``; ``workload`` stops ports whose frame was done at cycles 65 to 70
                after a stop and start, or after a missing strobe,  the frame counter clears it too, and the inverse
                since nothing said a frame is used once.            transform is held in reset while the counter is
                                                                    stopped.
V2    low       The outcome of a COEF_WRITE to the staging words    Such a write replaces a pending one like any        ``tb/unit/run_banks.sh``
                32 to 63 was open, and a drop at the store could    other, is dropped by the store and clears
                have left COEF_PENDING set for good.                COEF_PENDING in the next write window.
V3    low       Only band_out_data was said to hold, so a switch    Last and parity are one-cycle pulses with valid,    ``tb/unit/run_top.sh``
                taking last and parity in its slot would miss them  and the switch captures them in the valid cycle.
                in three phases of four.
V4    low       The south edge of the partition was counted as 130  Corrected in the specification.                     this document
                pins; it carries 132.
====  ========  ==================================================  ==================================================  ========================

A reading of the design as it stood after both levels were routed and had a
whole sign-off run found P1 to P3.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
P1    medium    The top had rows in the switch band alone, so each  A strip of four rows in each outer margin holds     ``runs/closure_signoff.rst``, the top's whole run
                rx port buffer stood there and each rx bit ran      every rx and tx port buffer between its pin and
                about 200 um over its partition and back, while     its partition pin.
                the tx ports had no buffer.
P2    low       The output frame parity went over band_in_parity    The path and the pin are removed; the switch        ``runs/rtl_band_parity.rst``
                and through the inverse transform to an input of    applies the parity before it sends a sample.
                the synthesis bank that nothing read.
P3    medium    The output frame parity after a core reset was not  Stated in the interface manual and the model, and   ``runs/top_mutants.rst``
                stated, so the bench took either sign on routes     the bench checks the exact outcome.
                with an odd shift, and two of the top's control
                mutants survived for want of a statement.
====  ========  ==================================================  ==================================================  ========================

Release 1.1
-----------

Release 1.1 adds the strobe supervision bits to STATUS as an ECO on the
release 1.0 top. The review of release 1.0 raised F1 to F3. The change itself
was then read against the interface manual, the RTL patch and the layout
patch by working the cases of the manual's table, idle periods ended at every
phase, swaps armed while every beam is disabled, resets of each domain and
clears meeting sets, which found E1 to E7. The cases checked and passed in
that reading were every row of the table at its stated edge, 6,400
combinations of strobe and traffic phase around a disable and an enable with
neither bit set, the 12-cycle rule after the fix, the F3 fix, identical
``band_in`` traces against release 1.0 with any beam enabled, clears of bits
1 and 5 in one write and of bit 6 alone, the queue's handling of clears, the
core and ring resets, and the new flops' clock leaves, scan chains and slacks.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
F1    low       Top control mutant 102 survived, with a reason      ``disable_mapped`` ends with five BEAM_ENABLE       bench run ``disable_mapped``;
                that blamed the bench's watchdog: the mutant shows  clears of output 0 placed by calculation around     top control mutants 16 of 20
                only when the clear meets the one core cycle of 80  the cycle of the frame's last sample and checked
                that holds the frame's last sample.                 from the pins. Mutant 102 is caught.
F2    low       The hand-off SPEF holds 11.1% (partition) and 6.5%  None in release 1.1, since release 1.0's            ``runs/f2_parasitics.rst``,
                (top) more wire capacitance than the sign-off's     extraction must rebuild exactly. The gap lies in    ``doc/integration.rst``
                extraction of the same layouts.                     the extractors: cell obstructions, via cuts and
                                                                    pin patches. Flat timing on the sign-off's
                                                                    parasitics passes (setup +16.5 ps, hold +9.9 ps).
F3    medium    A strobe sampled on the last edge before the        The gate stays open until a sampled strobe is       bench run ``strobe_hold``
                switch's gate closes waits in its register; a swap  taken, and a strobe is sampled only while the       (failed on release 1.0,
                armed while every beam is disabled reopens the      switch is open for other reasons. Release 1.0 bug.  ``make bench-strobe-hold``);
                gate and is taken at once, without a strobe.                                                            ``strobe_supervision``
E1    medium    The gate can close with the launch of a taken       The gate also waits until the launch has reached    ``strobe_hold`` and
                strobe in its pipeline. At the next beam enable     the columns. Release 1.0 bug (160 of 6,400 phase    ``strobe_supervision``
                the output starts a frame that no strobe started,   pairs in a sweep; 240 with the first form of the
                and can send the frame that the clear cut.          F3 fix).
E2    medium    A read of STATUS or BEAM_ENABLE whose header meets  Stated in the interface manual (Reset of one        this document
                the third ring edge after a ring reset returns      clock domain); release 1.0 behaves alike for bits
                zero, since the ring-domain copies are reset too.   0 to 4.
E3    low       The table's finite patterns end with a stopped      The manual states that each pattern goes on every   ``strobe_supervision``
                strobe, which sets STROBE_MISSING 81 edges after    80 cycles after its last strobe.
                the last.
E4    low       A strobe high at the edge that arms a swap while    Stated: while the switch is closed such a strobe    ``strobe_supervision``
                the switch is closed is ignored, which the manual   is ignored.
                did not say.
E5    low       A new bit reaches the ring-domain copy at the       Stated: the second or third edge.                   none, a synchronizer's
                second or third ring edge, not always the second.                                                       timing
E6    medium    The change had no bench of its own.                 The bench's ``strobe_supervision`` run and the      ``strobe_supervision``; 13
                                                                    model's supervision (in ``eco/`` for release 1.1,   planted faults
                                                                    in ``tb/`` and ``model/`` since); the mutant draw
                                                                    reached none of the new lines, so planted faults
                                                                    stand in.
E7    low       The ECO configuration's frozen check failed: its    The four flops are named as the check prints them.  the ECO's whole sign-off
                exceptions did not match the four new
                synchronizer flops.
====  ========  ==================================================  ==================================================  ========================

The cases of the manual's table, the idle periods ended at several phases of
the strobe, a swap armed while every beam is disabled, the strobe held across
the gate's closing, the clears and the resets are the cases of
``strobe_supervision`` (``tests/cases/bench/README.rst``).

Release 1.2
-----------

Release 1.2 lowers dynamic power by gating the clocks of register groups that
load in a minority of cycles. Its change plan was read against the
requirements, release 1.1's figures and the kit's Liberty files, looking for
faults in ordinary operation, at resets and mode changes, and against the
budgets. The findings L1 to L4 and what covers each follow.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
L1    high      A gate enabled by a load term alone misses the      Every enable holds its group's synchronous reset    ``make lockstep`` (core
                synchronous reset of its registers: after a core    term (``!rst_n``, and ``!run`` where a register     resets alone and with
                reset alone in traffic a read pointer keeps its     clears on it), as the root gates do.                the others);
                old value, and at power-on it stays unknown.                                                            ``make check-unknown``;
                                                                                                                        planted fault
                                                                                                                        ``stage_gate_without_
                                                                                                                        reset``
L2    high      A sticky bit gated by its set condition misses a    An enable is the OR of every load term of every     ``make lockstep`` with
                STATUS_CLEAR that arrives in another cycle, and     register of its group. Sticky and status bits,      STATUS_CLEAR writes;
                the locked bench has no test of its own for it.     synchronizers, handshakes and the strobe capture    planted faults
                                                                    register stay on ungated clocks.                    ``sticky_under_gate``
                                                                                                                        and ``store_gate_
                                                                                                                        without_result``
L3    medium    An isolation gate on the MAC operands would sit     Data is held only by not clocking its registers.    ``rtl/mac_lane.sv``
                in the one-cycle accumulate loop, and a gate on     The accumulate loop and the memory pins are         (only ``result`` is
                memory enables saves nothing that the memory        unchanged.                                          gated); the lockstep
                model charges.                                                                                          compares the memories
L4    medium    A smaller leaf driver adds delay to every sink      Each partition gate is copied for clusters of at    ``runs/power_1.2.rst``;
                below it, and flat insertion stands at 575.8 of     most 40 of its registers before the clock tree is   ``make flat-timing``
                590 ps.                                             built, and the tree builder balances each copy as
                                                                    the leaf driver of its cluster. The top trunk is
                                                                    unchanged, and the top's own new gates were taken
                                                                    out again after both forms of their tree failed
                                                                    timing.
====  ========  ==================================================  ==================================================  ========================

Idle power does not fall with full load, since the root gates already stop the
idle branches, so the idle ratios rise; ``make idle-ratio-port idle-ratio-top``
measures them again.

Release 1.3
-----------

Release 1.3 closes the items that kept release 1.2 from sign-off, with the
same function, ports, pins, clocks, registers, gates and enables. Its plan was
read against the release runs of release 1.2 and the sign-off command's
logs. The findings R1 to R5 and what covers each follow.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
R1    high      The sign-off command's RTL check reads six arrays   Each word is a register of its own, declared in     the command's ``rtl``
                that are written word by word under their own       the generate block that holds its gate, and the     check at both levels;
                gates (the FIFO storage, fft20's sample, store and  reads take the words from packed vectors. Gates,    ``make lockstep`` (736
                hold, ifft20's store) as one memory with as many    enables and read timing are unchanged.              words against release
                write clocks as words, and cannot map it.                                                               1.1's arrays);
                                                                                                                        ``make equivalence-
                                                                                                                        port``
R2    high      Mutants that survive the draws, such as a stop      A check for every survivor that changes an          the command's
                that fails to clear a staged frame or a drain one   output, inside the existing runs: a sweep of        ``mutants`` check at
                cycle short, leave real faults unseen, and the      stops in traffic at eight strobe phases in          both levels;
                top's draw stood below its bar.                     ``reset_ring``, restarts within the drain in        ``runs/mutants_top_
                                                                    ``reset_link``. The others are listed with the      1.3.rst``,
                                                                    reason why no output changes.                       ``runs/mutants_port_
                                                                                                                        1.3.rst``
R3    medium    The partition's cells take 56.3% of the fixed       Hold repair may use the RVT delay cells, which      ``make check-layout-
                core, above the check's band, mostly in the leaf    pad the rx, ring, memory and scan hold paths in     port``;
                gates and their copies and in hold buffers.         half as many cells, keeping 10 ps of setup slack;   ``runs/area_1.3.rst``;
                                                                    gates are copied into as few clusters of at most    ``make area-groups-
                                                                    40 registers as their registers fill.               port``
R4    medium    The top's power target is missed, and its three     Stays open: the write buses' and read sections'     ``make check-power``;
                attempts were all on the clock tree or after        data paths, 91% of the top's cell power, were not   ``signoff/pending``
                routing.                                            attempted in this release either.
R5    medium    The top reads a partition output's arrival from     The top's recovery keeps 140 ps of slack for its    ``make flat-timing``
                the timing view, 73 ps earlier than flat timing on  candidates and gives back changes on paths below
                ``band_out_valid``. Its recovery swapped the last   110 ps.
                buffer before the slot tracker to RVT and left
                flat setup at -30.3 ps.
====  ========  ==================================================  ==================================================  ========================

Release 1.4
-----------

Release 1.4 mends three defects of release 1.3 that tests written from the
interface manual and the specification showed at the pins. Each mend was read
against the specification's frame schedule and the RTL of the blocks around
it, looking for the same cause elsewhere. The findings D1 to D5 and what
covers each follow.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
D1    high      A disable during frame M loses that frame: the      The analysis bank clears only once the frame        ``port_tb`` stops in
                analysis MAC of frame M runs from cycle 76 into     counter has stopped and the frame's last word has   traffic (TAPS 4 and
                the next period, and the bank cleared it when       gone to the transform. A coefficient write while    6); the bank benches;
                ``run`` fell at the end of cycle 79, so band_out    stopped waits until the analysis sequencer has      ``reset_link``'s drain
                carried frames 0 to M - 1 only. The synthesis bank  ended, so it never meets the reads that finish the  restarts; ``make
                and the inverse transform also clear on ``run``,    frame.                                              lockstep``
                but their outputs go to the tx FIFO, which a stop
                holds in reset, so nothing that the specification
                sends is lost there.
D2    high      Whole band_in frames 77 to 79 cycles apart: the     A sample that arrives while a row's butterflies     ``ifft20_tb`` close
                next frame's first sample shifts the collection     still read the line stays in the partition's band   frames; the top-level
                line while the last row's butterflies still read    input register, whose clock gate ifft20 stops for   run ``early_strobe``;
                it, and the assertion flags the next frame's first  those cycles, and shifts in once the reads are      ``make lockstep``
                radix-4 writes in steps 57 to 59, which go to       done. The assertion checks a radix-4 write against
                columns that the pass no longer reads.              the pass's last read of its column.
D3    medium    A tx reset alone sets TX_UNDERFLOW when the         The toggle is reset by the registered run of the    ``port_tb`` tx resets;
                underflow toggle is odd: the read side's early      tx side, one tx edge later, after the write side    ``make lockstep``
                reset clears the toggle before the write side's     has entered reset, as at a stop.
                detector has entered reset.
D4    medium    The strobe path's hold buffers, drawn by the        The ECO stage takes hold buffers off the path at    ``make flat-timing``
                earlier stages on estimated wires, left flat setup  the register end while FF hold keeps 30 ps on
                at -18.6 ps on the first layout of this RTL.        extracted wires, and keeps the path out of its
                                                                    own hold repair.
D5    medium    A holding register of 32 flops in ifft20 for the    The sample waits in the partition's band input      ``make check-layout-
                waiting sample put the partition's cells, taps and  register, which already holds it; ifft20 stops      port``; ``make
                memories at 56.1% of the core, above the            that register's clock gate while the line must      flat-timing``
                floorplan's 52 to 56% band.                         hold.
====  ========  ==================================================  ==================================================  ========================

Release 1.5
-----------

Release 1.5 mends a case that the D2 mend left open. The mend was read
against the RTL of the partition's band input path and of the switch's column
registers, the other place where a load waits a few cycles behind its input.

====  ========  ==================================================  ==================================================  ========================
id    severity  failing case                                        fix                                                 covered by
====  ========  ==================================================  ==================================================  ========================
D6    high      Strobes at 0, 77 and 80: the frame of the second    The band input register takes every new sample.     ``port_tb`` cut frames
                strobe is cut after one sample, which waits in the  A sample that arrives while one waits is the first  (TAPS 4 and 6); the
                band input register while the last row is read,     of a frame that cuts the waiting sample's frame     top-level run
                and the register did not take the next frame's      short, so the waiting sample is dropped.            ``early_strobe``;
                first sample one to three cycles later. ifft20                                                          ``make lockstep``
                shifted the cut frame's sample in as the next                                                           (``strobe_cut``, and
                frame's sample 0, and that frame's tx samples were                                                      the fault
                wrong on every output whose slot 0 differed.                                                            ``band_sample_kept``)
D7    low       The switch's column registers load two cycles       No change. Each launch has its own load, so the     ``early_strobe``'s
                after each launch, so after launches one to three   last launch's state always reaches the columns.     extra strobes
                cycles apart the cut frame's one sample is read     The cut frame is never transformed, so its sample
                with the later launch's source state.               reaches no tx pin.
====  ========  ==================================================  ==================================================  ========================
