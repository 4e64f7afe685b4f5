Nisaetus-FFBR interface
=======================

This manual gives what is seen at the pins and registers of both levels,
``ffbr_top`` and the port partition ``ffbr_port``. The data formats and the
arithmetic are defined in the specification (``doc/specification.rst``).

Ports of ffbr_top
-----------------

N runs from 0 to 7. Every input is sampled and every output is launched on the
rising edge of the clock named in the table.

==========================  =====  ======  ==========  ==============================================
port                        dir    width   clock       function
==========================  =====  ======  ==========  ==============================================
``core_clk``                in     1       --          core clock, 1.2 GHz
``core_rst_n``              in     1       async       core reset, active low
``frame_strobe``            in     1       core_clk    one-cycle pulse that starts an output frame
``rx_clk_N``                in     1       --          converter link receive clock, 150 MHz
``rx_rst_n_N``              in     1       async       rx reset of beam N, active low
``rx_valid_N``              in     1       rx_clk_N    rx_data_N holds a sample
``rx_data_N``               in     32      rx_clk_N    sample, I in bits 31:16, Q in bits 15:0
``tx_clk_N``                in     1       --          converter link transmit clock, 150 MHz
``tx_rst_n_N``              in     1       async       tx reset of beam N, active low
``tx_valid_N``              out    1       tx_clk_N    tx_data_N holds a sample
``tx_data_N``               out    32      tx_clk_N    sample, I in bits 31:16, Q in bits 15:0
``ring_clk``                in     1       --          configuration ring clock, 100 MHz
``ring_rst_n``              in     1       async       ring reset, active low
``ring_in_valid``           in     1       ring_clk    ring_in_data holds a ring word
``ring_in_data``            in     16      ring_clk    ring word from the host
``ring_out_valid``          out    1       ring_clk    ring_out_data holds a ring word
``ring_out_data``           out    16      ring_clk    ring word to the host
``test_mode``               in     1       static      1 in every test mode
``scan_en``                 in     1       static      1 while scan chains shift
``scan_in``                 in     104     shift       chain inputs, bits 12N to 12N+11 for u_port_N, 96 to 103 for the top
``scan_out``                out    104     shift       chain outputs, numbered as scan_in
==========================  =====  ======  ==========  ==============================================

Ports of ffbr_port
------------------

=====================  =====  ======  ==========  ==============================================
port                   dir    width   clock       function
=====================  =====  ======  ==========  ==============================================
``core_clk``           in     1       --          core clock
``core_rst_n``         in     1       async       core reset, active low
``rx_clk``             in     1       --          receive clock
``rx_rst_n``           in     1       async       rx reset, active low
``rx_valid``           in     1       rx_clk      rx_data holds a sample
``rx_data``            in     32      rx_clk      sample
``tx_clk``             in     1       --          transmit clock
``tx_rst_n``           in     1       async       tx reset, active low
``tx_valid``           out    1       tx_clk      tx_data holds a sample
``tx_data``            out    32      tx_clk      sample
``ring_clk``           in     1       --          ring clock
``ring_rst_n``         in     1       async       ring reset, active low
``ring_in_valid``      in     1       ring_clk    ring word from the previous node
``ring_in_data``       in     16      ring_clk
``ring_out_valid``     out    1       ring_clk    ring word to the next node
``ring_out_data``      out    16      ring_clk
``band_out_valid``     out    1       core_clk    band_out_data holds a subband word
``band_out_last``      out    1       core_clk    last word of an analysis frame
``band_out_parity``    out    1       core_clk    shift parity of the frame, valid with band_out_last
``band_out_data``      out    64      core_clk    channel 2w in bits 31:0, channel 2w+1 in bits 63:32
``band_in_valid``      in     1       core_clk    band_in_data holds a subband sample
``band_in_first``      in     1       core_clk    first sample (channel 0) of an output frame
``band_in_data``       in     32      core_clk    subband sample, I in bits 31:16
``test_mode``          in     1       static
``scan_en``            in     1       static
``scan_in``            in     12      shift       chain inputs
``scan_out``           out    12      shift       chain outputs
=====================  =====  ======  ==========  ==============================================

Every partition output is driven by a register, and ``band_in_*`` and
``ring_in_*`` are captured in a register at the partition edge.

Subband interface
-----------------

``band_out`` and ``band_in`` connect each partition with the switch on the
core clock. A partition drives ``band_out_valid`` for one cycle per word, ten
words per analysis frame, exactly four cycles apart. ``band_out_data`` holds
each word until the next word, so for at least four cycles, and the switch may
take it in any of the four cycles that begin with ``band_out_valid``. The last
word of the frame has ``band_out_last`` set and carries the frame's parity on
``band_out_parity``. Both are one-cycle pulses with ``band_out_valid``, so the
switch captures them in the valid cycle. The switch drives ``band_in_valid`` for one cycle per
sample, 20 samples per output frame, exactly four cycles apart, channel 0
first with ``band_in_first``. The first sample follows the strobe by at most
20 cycles. Whole output frames may start 77 to 79 cycles apart (after a strobe
77 to 79 cycles after the one before), and the partition transforms each
exactly. A whole frame that starts one to three cycles after a frame cut short
after its first sample is transformed exactly as well. The switch applies the output frame's parity to the samples before
it sends them, so the partition's synthesis needs no parity of its own and the
band interface carries none towards the partition.

Frame parity
------------

The switch negates a routed sample from two parities, as the specification
gives under Subband switch. The frame parity P of frame m of a beam is m mod 2,
where m counts the frames of the beam's port from its start, so frame 0 holds
x[0] to x[9]. A start sets the count back to frame 0. The port starts at the
first enable after a core reset and again at every enable that follows a
disable. An rx or tx reset, a ring reset and the beam's BEAM_ENABLE bit leave
the count running.

The output frame parity Q is 0 after a core reset and toggles at every strobe
that the switch takes, so the first strobe after a core reset opens an output
frame with Q = 1. The switch takes every strobe while a BEAM_ENABLE bit is set
or a swap is armed. A strobe that comes while no swap is armed and every
BEAM_ENABLE bit has been clear for 12 core cycles or more is ignored, and Q,
the active bank and the latched frames stay as they were. A swap that is
armed while every beam is disabled is therefore taken, and counted, at the
next strobe.

The switch samples ``frame_strobe`` on each rising edge of the core clock at
which it is open, takes the strobe at the next edge, and passes its launch to
the output columns at the edge after. While the switch is closed, a strobe
that is high at the edge at which a swap is armed or a BEAM_ENABLE bit is set
is ignored, since the switch opens from the next edge on.

The switch stays open until a sampled strobe has been taken and its launch
has reached the columns, and it samples no strobe while it is held open only
for that. A swap armed while every beam is disabled therefore waits for the
next strobe, and an output sends its first frame from the first strobe after
the BEAM_ENABLE set.

Frame strobe supervision
~~~~~~~~~~~~~~~~~~~~~~~~

Two sticky bits of STATUS show strobes that come early or not at all. A
counter of core cycles supervises the strobes that the switch takes. A strobe that is high on ``frame_strobe`` at rising edge n of
the core clock, while the switch takes strobes, is taken at edge n + 1, and
the counter then restarts at 1. At every later edge without a strobe taken
it counts on by one.

* A strobe taken while the count is 1 to 79 sets STROBE_EARLY at the edge
  that takes it, which is edge n + 1 for a strobe high at edge n. A strobe
  80 cycles after the one before is on time.
* When the count reaches 80 and no strobe is taken at the next edge,
  STROBE_MISSING is set at that edge, which is 81 edges after the edge at
  which the last strobe was high. The count then stops until the next strobe
  taken, which restarts it, so a stopped strobe sets the bit once.
* Supervision starts at the first strobe taken after a core reset, so neither
  bit can be set before it. While the switch takes no strobes (every beam
  disabled for 12 core cycles or more and no swap armed) the count is
  cleared, and supervision starts again at the first strobe taken after the
  switch opens, as after a core reset.
* A STATUS_CLEAR write with a 1 in bit 5 or 6 clears that bit when the write
  leaves the ring queue in the core domain, as for bit 1. A bit that is set
  and cleared at the same edge stays set. A core reset clears both bits and
  the count, and a ring reset leaves them.
* Reads see both bits through the ring-domain status copy, as for the other
  core-domain status bits. A bit set at a core edge reaches the copy at the
  second or the third ring clock edge after it, the third where the core edge
  falls within the synchronizer's setup window.

The table gives the bits after each pattern of strobes, with the beams
enabled throughout unless the case says otherwise. Strobe times are the
rising core edges at which ``frame_strobe`` is high, counted from the first
strobe taken after the core reset, and each bit is set at the edge given.
After its last listed strobe each pattern goes on with a strobe every 80
cycles, except the stopped strobe, so that no other bit is set.

=============================================  ====================  =======================================
strobes on ``frame_strobe``                    bits set              edge at which the bit is set
=============================================  ====================  =======================================
0, 80, 160 and on every 80                     none
0, 79                                          STROBE_EARLY          80
0, 80                                          none
0, 81                                          STROBE_MISSING        81
high at 0 to 9 (one strobe held ten cycles)    STROBE_EARLY          2
0, 79, 80, 160 (an extra pulse)                STROBE_EARLY          80 (and again at 81)
0, 80, then none (a stopped strobe)            STROBE_MISSING        161, once
every 80; every beam disabled for 12 cycles    none
or more and enabled again at any phase of the
strobe
every 80; every beam disabled, then a swap     none                  the swap is taken at the first strobe
armed while every beam is disabled                                   after it is armed
=============================================  ====================  =======================================

Frame m of a beam is complete in the switch from 276 + 80 m to 290 + 80 m core
cycles after the rising rx edge on which its port took x[0]. A strobe latches
the newest complete frame of each beam. A strobe that is high on
``frame_strobe`` 290 + 80 m cycles or more after that edge therefore latches
frame m or a later one, and a strobe less than 276 + 80 m cycles after it
latches an earlier frame or none.

Configuration ring
------------------

A packet is two ring words on consecutive valid cycles, a header and then a
data word. ``ring_in_valid`` may stay high across packets, and a node counts
valid words from reset to tell headers from data.

=========  ==========  ====================================================
bits       field       meaning
=========  ==========  ====================================================
15:12      hop         nodes still to pass before the target
11:10      op          00 served or empty, 01 write, 10 read, 11 broadcast write
9:8        --          zero
7:0        address     register address in the target node
=========  ==========  ====================================================

The nodes are numbered by hop from the host: the top's node is 0,
``u_port_0`` to ``u_port_3`` are 1 to 4, and ``u_port_7`` to ``u_port_4`` are
5 to 8. A node that receives a write or read with a hop of zero serves it and
passes the packet on with op 00; a read replaces the data word with the
register's value. A node that receives a write or read with a hop above zero
passes it on with the hop less one. Packets with op 00 pass unchanged. A
broadcast write is served by every partition node, not by the top's node, and
passes unchanged. Every packet returns to the host on ``ring_out`` in the
order sent, 18 ring cycles after it entered: one stage in the top's node, two
in each partition and one on the return path.

Registers that live in the core domain are written through a queue of two
entries in each node, handed over by a request and acknowledge handshake. The
host spaces packets to one node at least three ring cycles apart, which the
queue always absorbs. A write that finds the queue full is dropped and sets
the node's sticky overrun bit. The drop travels in queue order with the next
write that is accepted, so a command queued before the drop never clears it.
The top's RING_OVERRUN (STATUS bit 3) is held in the ring domain instead. It
is set when the write is dropped, also during a core reset, and a STATUS_CLEAR
with bit 3 clears it when the write reaches the top's node, without taking a
place in the queue. A ring reset clears it, and a core reset leaves it.
Writes that arrive while the core domain is in reset wait in the queue, and
those that find it full are dropped and recorded the same way. Reads return a
ring-domain copy of each register, which the node refreshes continuously on
the ungated core clock, so a read that follows a write to the same register by
fewer than 16 ring cycles can return the old value.

After ``ring_rst_n`` rises the host waits eight ring cycles before the first
word, so that every node has left reset and counts words from the same
header. Unused addresses read as zero and ignore writes. Write-only registers
read as zero, and bits that a register does not list are ignored on writes and
read as zero.

Partition registers
-------------------

=======  ===============  ======  =====================================================
addr     name             access  bits
=======  ===============  ======  =====================================================
0x00     CTRL             RW      0 ENABLE, 0 after core reset
0x01     STATUS           R       0 RX_UNDERFLOW, 1 RX_OVERFLOW, 2 TX_UNDERFLOW, 3 TX_OVERFLOW,
                                  4 RING_OVERRUN (sticky); 8 RUNNING, 9 COEF_PENDING
0x02     STATUS_CLEAR     W       a 1 clears the sticky bit of the same number
0x04     COEF_DATA0       W       bits 15:0 of the staged coefficient word
0x05     COEF_DATA1       W       bits 31:16
0x06     COEF_DATA2       W       bits 47:32
0x07     COEF_DATA3       W       bits 63:48
0x08     COEF_WRITE       W       5:0 word address; writes the staged word to the store (0 to 31)
0x0F     ID               R       0x4642
=======  ===============  ======  =====================================================

RUNNING is set while the frame counter runs. COEF_WRITE copies the staged word
and the address into the pending write, so the staging registers may be
written again at once. COEF_PENDING is set from a COEF_WRITE until the store
has taken it. While the frame counter runs, the store takes the write in the
next write window of the frame schedule. While the counter is stopped it takes
the write at once, but not before the analysis bank has finished the frame
that the stop ended, which it does by the 60th core cycle of the drain.

Top registers
-------------

=============  ===============  ======  ====================================================
addr           name             access  bits
=============  ===============  ======  ====================================================
0x00 to 0x9F   MAP              W       7:5 source beam, 4:0 source channel, for output
                                        addr / 20, slot addr mod 20, in the shadow bank
0xF0           BEAM_ENABLE      RW      7:0 the top's enable of each beam, 0 after core reset
0xF1           STATUS           R       0 SWAP_ARMED, 1 SWAP_REFUSED (sticky), 2 MAP_DROPPED,
                                        3 RING_OVERRUN (sticky, ring domain),
                                        4 ACTIVE_BANK,
                                        5 STROBE_MISSING (sticky),
                                        6 STROBE_EARLY (sticky)
0xF2           STATUS_CLEAR     W       a 1 clears bit 1, 3, 5 or 6
0xF3           MAP_CMD          W       0 SWAP, 1 CLEAR_DROP
0xFF           ID               R       0x4654
=============  ===============  ======  ====================================================

MAP_DROPPED is set when a map write is dropped by the queue or refused while a
swap is armed, and cleared by a SWAP command that arms a swap, or by
CLEAR_DROP. The swap taking effect at the strobe leaves it, so a map write
refused while a swap is armed, or in the 20 cycles after the swapping strobe,
makes the next SWAP refused. A write with SWAP and CLEAR_DROP both set clears
first and then arms.

A beam is in service when both its partition's CTRL.ENABLE and the top's
BEAM_ENABLE bit are set. The host sets both.

When BEAM_ENABLE bit o is cleared, output o sends nothing more on ``band_in``
from the core cycle in which the write takes effect. The samples of the output
frame in progress that have not reached ``band_in`` are dropped, and that frame
is never completed, not even when the bit is set again. The partition's
synthesis takes a frame of zeros for every period without one. Once the bit is
set again, the output sends a whole frame from the next strobe on. Source beam
o reads as zero from the first strobe after the clear, as the specification
gives. Once the bit is set again, source beam o is read from the first of its
frames that completes in the switch with the bit set. A frame that completed
while the bit was clear is never read.

Stop and start in traffic
-------------------------

The frame counter of a port is tied to the rising rx edge on which the port
takes x[0]. Frame 0 begins at the 37th rising core edge after that rx edge,
and frame m ends at the core edge 80 (m + 1) later.

A clear of CTRL.ENABLE while the frame counter runs takes effect at the end of
the frame in progress. The stop is decided from CTRL.ENABLE as it stands in
the frame's cycle 79, so a clear followed by a set within the frame has no
effect. The counter stops at the core edge that ends the frame's cycle 79,
RUNNING clears, and both FIFOs are held in reset. The port then drains for 160
core cycles and takes no enable before the drain ends. In the drain the
transforms finish the frames in flight, and the frame in progress, whose ten
samples were read before the stop, is sent on ``band_out``. An enable written
during the drain therefore starts the port at its end. The start raises the
run request of both link branches at the 167th rising core edge after the edge
that ended the last frame, and the port takes as x[0] the sample on the fourth
rising rx edge after that core edge. The samples before it are dropped. A
clear before the port has taken x[0] withdraws the start: RUNNING stays clear,
no frame is sent, and the port drains as after a stop.

These edge counts hold while every rx edge falls half-way between two core
edges, as in the testbench. Where an rx edge meets a synchronizer's setup
window in silicon, the first frame can move by one core cycle and x[0] by one
rx edge.

Start while a link clock is stopped
-----------------------------------

A port is normally enabled with both link clocks running. When a link clock
stops while the port runs, and the port is disabled and enabled again before
the clock returns, the port waits in its start until both clocks run. Counting
the first rising rx edge at which both clocks run as edge 1, it takes its first
sample, x[0], on edge 6 or 7 and drops the samples before it. The
synchronizers between the port's branches and its core decide which of the two
edges it is. Until the disable takes effect, a stopped rx clock leaves the
core reading an empty rx FIFO, which sets RX_UNDERFLOW, and a stopped tx clock
lets the tx FIFO fill, which sets TX_OVERFLOW.

rx FIFO overflow
----------------

An rx FIFO is full while it holds eight samples that the core has not read. A
sample that arrives then is dropped, whatever the rate of the rx clock, and
never takes the place of an unread sample. A read frees its entry for the
sample that is on ``rx_data`` at the third rising rx edge after the core edge
that ends the cycle of the read, which the FIFO writes at the fourth (two
synchronizer stages, the pointer register and the write), so a full FIFO keeps
about one sample for every read and drops the rest. The samples that it keeps
leave in the order in which they arrived.

Reset of one clock domain
-------------------------

A reset acts at the first rising edge of its clock after the pin falls, so
the domain's outputs are low from that edge on (a sample launched by the edge
before is still seen there). A reset ends when its synchronizer releases, at
the second rising edge of its clock after the pin rises. The ring accepts a
word from the third rising edge on. The rx FIFO accepts a sample from the
fourth, because its write side leaves reset one edge later, through the
register that joins the rx reset with the port enable. The testbench makes
its first access exactly at these edges.

==============  ===========================================================================
reset           effect
==============  ===========================================================================
core            Every core-domain register returns to its reset value: CTRL and
                BEAM_ENABLE clear, the map banks take the identity map, the frame
                counter stops and every sticky bit but the top's RING_OVERRUN clears.
                Both sides of the rx and tx FIFOs and the core side of the ring
                handshake are reset. Ring words keep passing, and writes to core
                registers wait in the queue until the reset ends.
ring            The ring registers, the queue, both sides of the handshake and the
                top's RING_OVERRUN are reset. Words in flight are lost, and
                ``ring_out_valid`` is low until new words arrive. Core registers keep
                their values. The ring-domain copies of the top's STATUS and
                BEAM_ENABLE are reset too, so a read of either whose header meets the
                third rising edge after ``ring_rst_n`` rises returns zero in every
                bit, and a read one edge later returns the current values. A read of
                a partition's STATUS or CTRL sent at that edge reaches its node after
                the copy has been refreshed and returns the core values.
rx (partition)  Both sides of the rx FIFO are reset. Samples are not taken while rx
                reset is asserted. The core reads zeros, without the underflow bit,
                until the FIFO holds four entries again, and the frame counter keeps
                running. The first sample read after the reset is the one on the
                fourth rising rx edge after ``rx_rst_n`` rises. How many zeros the
                core reads before it is not specified.
tx (partition)  Both sides of the tx FIFO and the output register are reset, and
                ``tx_valid`` is low. Samples that the core writes meanwhile are
                dropped without the overflow bit. After the reset the tx side starts
                again at four entries. A tx reset alone sets no error bit.
==============  ===========================================================================

Where requests meet
-------------------

===========================  ====================================================================
resource                     outcome
===========================  ====================================================================
coefficient store            A ring write waits for a cycle of the write window without a staging
                             write; staging writes of the inverse transform go first. A second
                             COEF_WRITE before the first is taken replaces it. A COEF_WRITE to
                             words 32 to 63 replaces a pending write like any other and clears
                             COEF_PENDING when it is taken, but the store drops it, since those
                             words hold staging.
reorder buffers              Writes and reads use different slots by construction; the bench
                             asserts that no read meets a write on one address.
map banks                    Ring writes go to the shadow bank only; the swap changes the select
                             at a strobe and never meets a write, since writes are refused while
                             a swap is armed.
ring queue                   In order. A write to a full queue is dropped and flagged.
rx and tx FIFOs              A write to a full FIFO is dropped and flagged; a read from an empty
                             one gives zero (rx) or no valid (tx) and is flagged.
===========================  ====================================================================
