Power baseline of release 1.1
=============================

Release 1.2 must bring the standard-cell power under the workload at least 10%
below release 1.1's at each level, measured as the idle ratio measures its
full-load figure. This record gives release 1.1's figures and where its power
goes, cell by cell, as the base for that work.

Run
---

Release 1.1 (commit 933f3c1) was rebuilt in a clone of its own, with
``build/`` in a new empty folder, through its final layouts and its two
idle-ratio runs, ``make idle-ratio-port`` and ``make idle-ratio-eco``. Each ran
the top bench's workload at zero delay on the level's final netlist (the
routed partition as ``u_port_0``, and the patched top with the partitions in
RTL), and the timer took power at TT with the level's extracted SPEF. Both
ratios came out as in ``runs/release_1.1.rst`` (2.04% and 4.66%). The
workload window runs from 15,162 ns to 21,068 ns (5.906 us, 7,090 core
cycles).

The breakdown then read each run's netlist, SPEF and pin activity file in a
power session of its own (``scripts/power_breakdown.tcl``) and wrote one line
per cell, which ``scripts/power_breakdown.py`` summed::

    make power-breakdown-port IDLE_RATIO_BUILD=<clone>/build/checks/idle_ratio_port
    make power-breakdown-top IDLE_RATIO_BUILD=<clone>/build/checks/idle_ratio_eco \
        PORT_LEF=<clone>/build/ffbr_top/partition/ffbr_port.lef \
        PORT_TYPICAL_LIB=<clone>/build/ffbr_top/partition/ffbr_port_typical.lib

Both passed, 27 s and 33 s. The cells' sum equals the run's own
``report_power`` to the last digit at each level::

    reconcile standard cells: 24.3894 mW in the dump, 24.3894 mW reported, -0.000%
    reconcile standard cells: 16.8850 mW in the dump, 16.8850 mW reported, +0.000%

Baseline
--------

The baseline is the report's total less the memories and partitions, as
``scripts/idle_ratio.tcl`` takes it. ``scripts/power.mk`` holds both figures,
and ``make check-power`` fails a level above 90% of its own.

=========  ==========  ========  =========  =======  ==========  ==========
level      cells (mW)  internal  switching  leakage  blocks      idle ratio
=========  ==========  ========  =========  =======  ==========  ==========
partition  24.3894     16.0859   8.2573     0.0461   13.3801     2.04%
top        16.8850     8.5581    8.3018     0.0250   105.5873    4.66%
=========  ==========  ========  =========  =======  ==========  ==========

The targets are therefore at most 21.9505 mW in a partition and 15.1965 mW
for the top's own cells. ``make check-power`` on these two runs fails both,
as it must.

Standard cells by group
-----------------------

Registers are taken apart by component: their internal power and leakage
under the clock pins, and the switching power of the nets that they drive
under data. Hold buffers are the cells named ``hold<N>``, and port buffers the
buffers and inverters named ``input<N>`` or ``output<N>`` or connected to a
port's net. The clock tree holds every other cell whose output carries a
clock. Figures are in mW.

=================================  ======  ========  =========  =======  =======  =====
partition                          cells   internal  switching  leakage  total    share
=================================  ======  ========  =========  =======  =======  =====
clock tree buffers and inverters   238     1.6729    3.1051     0.0078   4.7857   19.6%
clock gates (ICG)                  3       0.0015    0.0010     0.0000   0.0025   0.0%
register clock pins and internal   8,008   11.6205   0.0000     0.0065   11.6270  47.7%
register data (output nets)        8,008   0.0000    0.8878     0.0000   0.8878   3.6%
combinational                      32,598  2.7117    4.2239     0.0317   6.9673   28.6%
hold buffers                       1,573   0.0747    0.0265     0.0002   0.1014   0.4%
port buffers                       263     0.0046    0.0131     0.0000   0.0177   0.1%
=================================  ======  ========  =========  =======  =======  =====

=================================  ======  ========  =========  =======  =======  =====
top                                cells   internal  switching  leakage  total    share
=================================  ======  ========  =========  =======  =======  =====
clock tree buffers and inverters   516     1.7337    2.4025     0.0134   4.1496   24.6%
clock gates (ICG)                  19      0.0205    0.0123     0.0000   0.0327   0.2%
register clock pins and internal   5,511   4.8135    0.0000     0.0017   4.8152   28.5%
register data (output nets)        5,511   0.0000    0.4525     0.0000   0.4525   2.7%
combinational                      20,968  1.3843    4.8043     0.0092   6.1977   36.7%
hold buffers                       3,170   0.5900    0.6097     0.0006   1.2002   7.1%
port buffers                       791     0.0163    0.0206     0.0001   0.0370   0.2%
=================================  ======  ========  =========  =======  =======  =====

Tap and fill cells have no power view and take none. With every register pin
but the clock held still, the registers' internal power falls to 8.9600 mW in
the partition and 3.3664 mW at the top, so the clock pins alone take 37% and
20% of the levels' cell power, and the clock tree and clock pins together 56%
and 45%.

Leakage by threshold flavour
----------------------------

==========  ===============  ============  =========  ============
flavour     partition cells  leakage (uW)  top cells  leakage (uW)
==========  ===============  ============  =========  ============
RVT (_R)    31,735           3.90          29,112     3.73
LVT (_L)    7,274            6.64          822        0.90
SLVT (_SL)  3,674            35.57         1,041      20.36
==========  ===============  ============  =========  ============

Leakage is 0.19% of the partition's cell power and 0.15% of the top's, so a
threshold swap cannot reach the target.

Memories
--------

These figures are estimates, since the memories have typical views only. The
estimate takes each pin's energy from the memory's Liberty (1.345 pJ for each
clock edge, 0.013 pJ for each toggle of an enable, address or data input) and
the pin's toggles in the run, and adds the Liberty leakage. The timer's figure
is given beside it.

==================  ===  ===========  ========  =======  ========  ===========
memory (mW)         n    clock edges  accesses  leakage  estimate  timer total
==================  ===  ===========  ========  =======  ========  ===========
fakeram7_128x64     2    6.4584       0.1703    0.2578   6.8865    6.7405
fakeregfile_64x64   1    6.4584       0.0957    0.1289   6.6830    6.6396
fakeregfile_128x64  16   103.3344     8.7943    2.0624   114.1912  105.5556
==================  ===  ===========  ========  =======  ========  ===========

Clock edges are 95% of the memories' estimate in the partition and 90% at
the top. A two-port memory has two clock pins, so it costs as much as two
delay lines. The partitions' typical view at the top gives 0.0318 mW, their
pins' switching alone, and they are left out of the top's figure like the
memories.

Standard cells by unit
----------------------

Cells that keep a hierarchical name belong to its unit. Cells named by
synthesis or the flow (``_123_``, ``rebuffer12``, ``clkbuf_leaf_3``) are shared
out over what they drive: a clock cell over the register and memory clock
pins below it, any other cell evenly over its loads, and a cell that feeds
only ports over its drivers. In the partition 8,079 cells went by name, 238 by
clock pins, 34,316 by loads and 50 by drivers; at the top 6,556, 516, 23,090
and 813.

=================  ======  =========  ==========  =====
partition unit     cells   registers  total (mW)  share
=================  ======  =========  ==========  =====
rx_link            1,932   403        0.3522      1.4%
analysis_bank      6,285   1,138      4.3564      17.9%
coef_store         992     216        0.6291      2.6%
fft20              13,565  2,351      6.9768      28.6%
ifft20             10,318  1,980      6.5135      26.7%
synthesis_bank     5,844   994        3.9310      16.1%
tx_link            2,212   602        1.1222      4.6%
ring_node          1,050   234        0.2816      1.2%
port_ctrl          308     56         0.1275      0.5%
other              177     34         0.0991      0.4%
=================  ======  =========  ==========  =====

The partition's other registers are its own subband input registers
(``band_data``, ``band_valid``, ``band_first``).

=================  ======  =========  ==========  =====
top unit           cells   registers  total (mW)  share
=================  ======  =========  ==========  =====
source_slots       566     72         0.3468      2.1%
write_buses        5,174   1,184      6.4401      38.1%
tracker            368     80         0.3064      1.8%
map_banks          9,410   2,561      0.1706      1.0%
read_sections      12,214  1,272      8.8282      52.3%
ring               225     28         0.0088      0.1%
top_ctrl           973     160        0.2493      1.5%
partitions         1,763   0          0.1561      0.9%
other              283     154        0.3787      2.2%
=================  ======  =========  ==========  =====

At the top, ``partitions`` holds the cells that feed the partitions' pins, and
``other`` the switch's own registers (``u_band_switch.column_*``,
``enable_previous``, ``bus_phase``) and the two reset synchronizers. The map
banks hold a third of the top's registers but little power, since their own
gates stop them between map writes.

Register groups
---------------

A group is one RTL register without its last bit index, so that a word of an
array (``u_fft20.sample[5]``) is a group of its own. Each register's rate is
the toggles of its output over the cycles of its clock in the window. The
group's share of cycles with a new value lies between its largest bit rate
and the sum of its bit rates (at most 1). Its clock pin power is the
registers' internal power with every other pin held still, and its leaf power
is its part of the cell that drives its clock net (leaf buffer or gate), shared
evenly over that net's clock pins. The estimated saving is clock pin and leaf
power times one less the upper share, less a running gate's own internal
power and leakage (1.0 fJ a cycle, the median of the level's running gates).
The upper share overstates a wide word that loads once a frame (0.17 for a
32-bit word, against 1/80), so these savings are low for such words. Power is
in uW.

============================  =====  ============  =========  ====  ======
partition register            flops  share         clock pin  leaf  saving
============================  =====  ============  =========  ====  ======
u_ring_node.coef_wr_data      64     0 to 0        75.6       38.3  112.8
u_coef_store.pending_data     64     0 to 0        75.6       35.9  110.3
u_tx_link.u_fifo.storage[15]  32     .005 to .114  37.8       17.9  48.1
u_tx_link.u_fifo.storage[0]   32     .005 to .115  37.8       17.9  48.1
u_tx_link.u_fifo.storage[8]   32     .004 to .116  37.8       17.9  48.1
u_tx_link.u_fifo.storage[6]   32     .005 to .114  37.8       17.8  48.1
u_tx_link.u_fifo.storage[3]   32     .005 to .118  37.8       17.9  48.0
u_tx_link.u_fifo.storage[2]   32     .005 to .118  37.8       17.9  47.9
u_tx_link.u_fifo.storage[14]  32     .005 to .118  37.8       17.9  47.9
u_tx_link.u_fifo.storage[12]  32     .005 to .116  37.8       17.7  47.9
u_tx_link.u_fifo.storage[10]  32     .005 to .115  37.8       17.7  47.9
u_tx_link.u_fifo.storage[7]   32     .005 to .119  37.8       17.9  47.9
u_tx_link.u_fifo.storage[1]   32     .005 to .122  37.8       17.9  47.7
u_tx_link.u_fifo.storage[5]   32     .005 to .121  37.8       17.8  47.7
u_tx_link.u_fifo.storage[11]  32     .005 to .120  37.8       17.8  47.7
u_tx_link.u_fifo.storage[4]   32     .005 to .124  37.8       17.9  47.6
u_tx_link.u_fifo.storage[9]   32     .005 to .120  37.8       17.7  47.6
u_tx_link.u_fifo.storage[13]  32     .005 to .125  37.8       17.9  47.5
u_fft20.hold[3]               32     .007 to .169  37.8       18.6  45.7
u_fft20.hold[5]               32     .007 to .169  37.8       18.6  45.7
u_fft20.hold[1]               32     .006 to .161  37.8       17.8  45.5
u_fft20.hold[7]               32     .007 to .171  37.8       18.4  45.4
u_fft20.store[4][0]           32     .007 to .173  37.8       18.4  45.3
u_fft20.hold[0]               32     .007 to .165  37.8       17.8  45.2
u_fft20.hold[4]               32     .007 to .173  37.8       18.1  45.1
============================  =====  ============  =========  ====  ======

Below these come the other FFT and IFFT words (``u_fft20.sample[N]``,
``store``, ``u_ifft20.store``) at about 45 uW each. Over all 512 groups of
the partition the positive savings add up to 4.1242 mW, 16.9% of its cell
power. Every group is on ``core_clk``.

=============================================  =====  ============  =========  ====  ======
top register                                   flops  share         clock pin  leaf  saving
=============================================  =====  ============  =========  ====  ======
u_band_switch.column_source_valid              32     0 to .005     37.9       21.8  58.2
u_band_switch.column_slot                      64     .008 to .512  75.7       41.1  55.8
u_band_switch.g_output[7].u_read.select_bank0  20     0 to 0        23.7       18.8  41.4
u_band_switch.g_output[2].u_read.select_bank0  20     0 to 0        23.7       17.3  39.8
u_band_switch.g_output[0].u_read.select_bank0  20     0 to 0        23.7       15.1  37.7
u_band_switch.g_output[4].u_read.select_bank0  20     0 to 0        23.7       14.0  36.6
u_band_switch.g_output[6].u_read.select_bank0  20     0 to 0        23.7       13.6  36.1
u_band_switch.g_output[5].u_read.select_bank0  20     0 to 0        23.7       13.3  35.8
u_band_switch.g_output[3].u_read.select_bank0  20     0 to 0        23.7       12.6  35.1
u_band_switch.column_source_parity             32     .012 to .381  37.8       20.4  34.9
u_band_switch.g_output[1].u_read.select_bank0  20     0 to 0        23.6       11.5  34.0
u_band_switch.u_tracker.newest_slot            16     .008 to .129  18.9       11.9  25.7
u_band_switch.u_tracker.latched_slot           16     .008 to .128  18.9       11.4  25.3
u_band_switch.g_output[7].u_read.select_bank1  20     .025 to .496  23.7       24.1  23.0
u_band_switch.g_output[2].u_read.select_bank1  20     .025 to .496  23.7       16.7  19.2
u_band_switch.g_output[0].u_read.select_bank1  20     .025 to .496  23.7       16.0  18.9
u_band_switch.g_output[4].u_read.select_bank1  20     .025 to .496  23.7       14.1  17.9
u_band_switch.g_output[5].u_read.select_bank1  20     .025 to .496  23.7       13.4  17.6
u_band_switch.g_output[6].u_read.select_bank1  20     .025 to .496  23.7       13.3  17.5
u_band_switch.g_output[3].u_read.select_bank1  20     .025 to .496  23.7       12.7  17.2
u_band_switch.g_output[1].u_read.select_bank1  20     .025 to .496  23.6       11.5  16.5
u_top_ctrl.map_write_data                      8      0 to 0        9.5        7.0   15.3
u_band_switch.enable_previous                  8      0 to 0        9.5        6.9   15.2
u_top_ctrl.beam_enable                         8      0 to 0        9.5        6.8   15.2
u_top_ctrl.map_write_address                   8      0 to 0        9.5        5.7   14.1
=============================================  =====  ============  =========  ====  ======

Over the top's 453 groups the positive savings add up to 1.2094 mW, 7.2% of
its cell power, which is short of the 10% target. The top's remaining means
are its clock tree (4.1496 mW), the write buses and read sections' data
paths, and its hold buffers (1.2002 mW).

Not checked
-----------

The savings are estimates from one workload run. The upper share is loose for
wide words, a gate that takes the place of a leaf buffer saves that buffer too
(counted here against the gate), and the tree above the leaves is not counted.
A register that loads its own value again shows no toggle, so the shares
count changes of value, not loads. Whether each group may be gated (its load
conditions, a crossing or a handshake, sticky and status bits) is not judged
here. The memory figures rest
on typical-only views. Units of cells named by the flow follow the connectivity
rule above and are not exact. The partition was measured as ``u_port_0`` only,
as the idle ratio does.
