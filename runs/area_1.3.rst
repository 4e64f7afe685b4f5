Partition area of release 1.2 against release 1.1
=================================================

Release 1.2 placed 6,714.96 um2 of standard cells in the partition, against
6,540.19 um2 in release 1.1. On the fixed outline this took the utilization
that the layout check measures from 55.0% to 56.3%, above the check's band of
52 to 56% and the specification's 54%. This record splits both routed
partitions by group and gives the cause of the 174.77 um2 of growth.

Runs
----

``make area-groups-port`` (``scripts/area_groups.py``, commit fbee2c4) read
each routed partition's DEF, netlist and route log. Release 1.1's layout is
run AO of ``runs/README.rst``, ``make route-port`` at 933f3c1 in a clone of
its own on 4 threads. Release 1.2's is run AM, the build of d33f339 that the
release 1.2 run made, with run AP for its netlist before the recovery::

    make area-groups-port AREA_BUILD=<clone>/build/ffbr_port \
        AREA_REFERENCE=<clone>/build/ffbr_port/route.v AREA_RECOVERY=0
    make area-groups-port AREA_BUILD=<release 1.2 run>/build/ffbr_port \
        AREA_REFERENCE=<clone>/build/ffbr_port/route.v AREA_BEFORE=<run AP>/recover_before.v

Run AO reached run V's figures (setup +10.5 ps, hold +10.1 ps, 7,547 um2)
and release 1.1's recorded hold-buffer share (2.00%), SLVT share (8.61%) and
utilization (55.0%). The route stage did not keep its netlist from before
the power recovery, so it now writes ``recover_before.v`` (commit 19a9bb2).
Run AP is that route stage on a copy of run AM's clock-tree database. Its
routed netlist equals run AM's byte for byte, so its ``recover_before.v``
is release 1.2's netlist before the recovery. Both reports end with the
layout check's total::

    PASS area groups of ffbr_port: 6540.19 um2 of standard cells, the layout check's figure is 6540.19 um2
    PASS area groups of ffbr_port: 6714.96 um2 of standard cells, the layout check's figure is 6714.96 um2

Groups
------

The standard cells are the layout check's logic cells, so every placed
instance except the memories, tap and end cells and fillers. The layout holds
no decap cells. Each cell falls in exactly one group, taken in this order:
hold buffers (``hold<N>``), clock gates, the other cells of the clock network,
enable logic, new registers, and then each unit by its hierarchical name. Root
gates are those that the layout settings name, and copies carry their gate's
name with ``_leaf_<N>``. Enable logic is the part of the gates' enable fan-in
whose every load is an enable pin or another cell of that part. New registers
are the flops whose names, without synthesis's suffix, the reference netlist
does not hold. Cells that synthesis and the flow named (``_123_``,
``rebuffer12``) are shared out evenly over the units that they feed, so their
cell counts are fractional.

=======================================  =========  =========  =========  =========  ==========
group                                    1.1 cells  1.1 um2    1.2 cells  1.2 um2    difference
=======================================  =========  =========  =========  =========  ==========
leaf clock gates                         0          0.00       125        87.48      +87.48
leaf gate copies                         0          0.00       59         41.29      +41.29
hold buffers                             1,573      130.53     1,958      157.68     +27.15
u_ifft20 logic                           10,248     1626.53    10,515     1653.19    +26.66
u_fft20 logic                            13,454     1984.76    13,630     1991.32    +6.56
registers added since release 1.1        0          0.00       10         3.65       +3.65
u_coef_store logic                       836        129.29     870        131.42     +2.13
enable logic (feeds gate enables only)   3          0.13       14         0.98       +0.85
u_tx_link logic                          2,137      372.03     2,138      372.53     +0.50
u_ring_node logic                        756        132.70     769        133.09     +0.39
rest (top-level cells)                   72         15.23      72         15.30      +0.07
root clock gates                         3          0.79       3          0.79       0.00
u_rx_link logic                          1,348      234.57     1,319      234.57     0.00
u_port_ctrl logic                        248        35.98      247        35.74      -0.24
u_analysis_bank logic                    6,139      957.89     6,167      954.51     -3.38
u_synthesis_bank logic                   5,629      868.11     5,566      861.40     -6.71
clock tree buffers and inverters         238        51.64      227        40.02      -11.62
standard cells                           42,683     6540.19    43,689     6714.96    +174.77
=======================================  =========  =========  =========  =========  ==========

=====================================  =======  =======
outside the standard cells (um2)       1.1      1.2
=====================================  =======  =======
fill cells                             5758.97  5584.20
tap and end cells                      50.45    50.45
memories (two 128x64, one 64x64)       956.38   956.38
utilization (layout check)             54.99%   56.27%
=====================================  =======  =======

The utilization counts cells, taps and memories over the core's 13,723 um2,
so release 1.2 must shed 36.7 um2 to come under 56% and 311 um2 to reach 54%.
The ten new registers are ``u_fft20.u_engine.recent_activity`` and
``u_ifft20.u_engine.recent_activity``, five bits each. Release 1.1 holds every
other register of release 1.2.

Causes
------

The leaf gates and their copies take 128.77 um2, 74% of the growth. All 184
are ``ICGx8DC_ASAP7_75t_SL`` at 0.700 um2, since the clock tree stage sets
every leaf gate and copy to ``leaf_gate_cell`` of the layout settings,
whatever the size of its cluster. An ``ICGx1`` is 0.262 um2. ``runs/power_1.2.rst`` records that ICGx4 copies saved 43 um2 and
came out 22 ps later on the core clock's latency.

Hold buffers grew by 385 cells and 27.15 um2, 16% of the growth, from 2.00% to
2.35% of the cell area.

The logic of ``u_ifft20`` grew by 26.66 um2 and 267 cells. Its registers are
release 1.1's apart from the five new ones, so the growth lies in the
combinational cells that synthesis made. Summed by cell kind with the
report's own sharing, the change is spread over many kinds (AO221 +16.9,
OAI21 +16.6, OAI22 -22.7, OA222 -15.9 um2), so synthesis mapped the unit's
logic differently rather than adding one function. This was not traced
further. The clock tree lost 11 cells and 11.62 um2. ``runs/power_1.2.rst``
records that 176 of the 187 gates drive their registers with no buffer below
them.

Clock gates
-----------

Each row is a group of gates in one generate block, with the copies of its
gates and the enable logic that serves those gates alone (release 1.2, um2).
An enable cell that reaches several gates is shared evenly among them.

======================================================  =====  ======  =========  ======  ======  ======
gate group                                              gates  copies  registers  gates   enable  total
======================================================  =====  ======  =========  ======  ======  ======
u_analysis_bank.g_staged[*].u_staged_gate               9      0       288        6.30    0.00    6.30
u_analysis_bank.u_lane_even.u_result_gate               1      0       32         0.70    0.00    0.70
u_analysis_bank.u_lane_odd.u_result_gate                1      0       32         0.70    0.00    0.70
u_analysis_bank.u_ram_data_gate                         1      1       64         1.40    0.00    1.40
u_analysis_bank.u_transform_gate                        1      0       37         0.70    0.00    0.70
u_coef_store.u_pending_gate                             1      1       70         1.40    0.00    1.40
u_coef_store.u_write_gate                               1      1       70         1.40    0.09    1.49
u_fft20.g_hold[*].u_hold_gate                           8      0       256        5.60    0.00    5.60
u_fft20.g_sample[*].u_sample_gate                       20     0       640        14.00   0.00    14.00
u_fft20.g_store_row[*].g_store_column[*].u_store_gate   20     0       640        14.00   0.00    14.00
u_fft20.u_engine.u_first_gate                           1      1       72         1.40    0.00    1.40
u_fft20.u_engine.u_second_gate                          1      1       72         1.40    0.00    1.40
u_fft20.u_engine.u_stage_gate                           1      15      394        11.20   0.36    11.56
u_fft20.u_output_gate                                   1      1       64         1.40    0.00    1.40
u_ifft20.g_store_row[*].g_store_column[*].u_store_gate  20     0       640        14.00   0.00    14.00
u_ifft20.u_engine.u_first_gate                          1      1       72         1.40    0.13    1.53
u_ifft20.u_engine.u_second_gate                         1      1       72         1.40    0.04    1.44
u_ifft20.u_engine.u_stage_gate                          1      15      394        11.20   0.22    11.42
u_ifft20.u_later_gate                                   1      0       36         0.70    0.00    0.70
u_ifft20.u_line_gate                                    1      15      512        11.20   0.00    11.20
u_ifft20.u_output_gate                                  1      1       64         1.40    0.00    1.40
u_ifft20.u_waiting_gate                                 1      1       64         1.40    0.00    1.40
u_port_ctrl.u_core_gate (root)                          1      0       1,972      0.26    0.04    0.31
u_port_ctrl.u_rx_gate (root)                            1      0       54         0.26    0.04    0.31
u_port_ctrl.u_tx_gate (root)                            1      0       61         0.26    0.04    0.31
u_ring_node.u_staging_gate                              1      1       70         1.40    0.00    1.40
u_rx_link.u_fifo.g_word[*].u_word_gate                  8      0       257        5.60    0.00    5.60
u_synthesis_bank.g_held[*].u_held_gate                  2      2       128        2.80    0.00    2.80
u_synthesis_bank.u_lane_even.u_result_gate              1      0       32         0.70    0.00    0.70
u_synthesis_bank.u_lane_odd.u_result_gate               1      0       32         0.70    0.00    0.70
u_synthesis_bank.u_output_gate                          1      0       32         0.70    0.00    0.70
u_synthesis_bank.u_ram_data_gate                        1      1       64         1.40    0.00    1.40
u_tx_link.u_fifo.g_word[*].u_word_gate                  16     0       512        11.20   0.00    11.20
all gates                                               128    59      7,799      129.56  0.98    130.53
======================================================  =====  ======  =========  ======  ======  ======

A root gate's registers are those below it and outside every leaf gate. Only
14 cells (0.98 um2) feed enables alone. Another 468 cells (35.62 um2) of the
enable fan-in also feed other logic and stay in their units.

No saving per gate group can be put beside these rows. Release 1.2's power
breakdown (``make power-breakdown-port`` in the release run) gives the clock
gates as one group (187 cells, 0.9547 mW) and the level's total (17.2869 mW
against release 1.1's 24.3894 mW). Its register-group table estimates the
saving that a new gate would give, for 25 groups, and none of them sits under
a leaf gate. The saving of each gate was not computed here.

Power recovery
--------------

Compared by instance name and master, the recovery's netlist (run AP's
``recover_before.v``) and release 1.2's routed netlist differ as follows:

======================================================  =====  ======
change                                                  cells  um2
======================================================  =====  ======
one size down or to RVT, as the recovery changes cells  3,092  -12.45
``BUFx2_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_R``          38     +1.11
instances added (hold buffers)                          39     +2.84
======================================================  =====  ======

The route log gives the same net change to the recovery::

    power recovery: 3092 cells changed, 2820 of them taken back on paths below 35.0 ps, worst slack 10.0 ps
    power recovery: 6.495e-02 W before, 6.443e-02 W after at SS with default activity, cell area 7730.3 um2 before, 7717.8 after

Note that its first figure counts the cells left changed. The 2,820 cells
that went back to their old master come on top of those 3,092. The recovery
never chooses a larger cell, so the 38 larger buffers and the 39 hold buffers
come from the hold repair behind it. The recovery and that repair together
take 8.50 um2 off the partition.

Recovery in release 1.3
-----------------------

The measurement ranks the leaf gates first, the hold buffers second and
ifft20's mapping third. Each change was judged at the clock tree stage or
after routing, on release 1.2's netlist first.

Hold buffers. Three quarters of the partition's hold buffers padded four
kinds of path, each by a chain of ``BUFx2`` cells: the rx inputs (564 cells,
whose 0 ps input hold budget meets the rx tree's insertion), the ring inputs
(242), the memories' write data (183) and the scan hops (about 520). The
layout barred the RVT delay cells ``HB1xp67`` to ``HB4xp67`` with every other
``*xp*`` cell. Freed for hold repair alone, they gave the same padding in 792
cells at the tree stage where ``BUFx2`` took 1,430, and the routed partition
came to 7,658 um2 against 7,722 (run AR). On the new RTL one delay cell
(75 to 107 ps at SS) took the band inputs to -0.5 ps of setup after
extraction, because hold repair keeps setup at 0 ps on global-route
estimates; hold repair now keeps 10 ps of setup slack, which left those paths
at +19.6 ps and hold at +9.5 ps.

Gate copies. Splitting a gate's registers in halves until each part held 40
or fewer gave the stage gates of fft20 and ifft20 (394 registers each) 16
copies of about 25 registers, and the line gate of ifft20 (512) 16 of 32.
The split now makes as few clusters as the registers fill, each part of a
split taking its share, so that those gates have 10, 10 and 13 copies and
the partition 169 leaf gate cells instead of 184.

Smaller copies were judged and not taken. With every copy an ``ICGx5``
(0.321 um2 against 0.700), the gates lost 69.8 um2 at the tree stage, but the
tree builder put one to three buffers under 159 of the 187 gates, since an
``ICGx5`` drove at most 31 registers within the slew target (+201 clock
buffers, +28.8 um2), the later gated clocks took 224 more hold cells
(+17.0 um2), slew rose from 46 to 56 ps and insertion by 16 ps (run AS). The
net saving was 14.4 um2. Only 32 clusters hold fewer than 32 registers, so
sizing each copy for its cluster would save at most 12 um2.

Not changed: no gate was taken out, since no saving per gate group is
measured; the enable logic that serves gates alone is 0.87 um2; and the
recovery after routing keeps its margins, since it changes 3,165 cells for
11.1 um2.

=======================================  ==========  ==========  ==========
group (um2)                              release     release     release
                                         1.1         1.2         1.3
=======================================  ==========  ==========  ==========
leaf clock gates                         0.00        87.48       87.48
leaf gate copies                         0.00        41.29       30.79
hold buffers                             130.53      157.68      84.00
clock tree buffers and inverters         51.64       40.02       38.08
enable logic (feeds gate enables only)   0.13        0.98        0.87
u_fft20 logic                            1984.76     1991.32     1993.31
u_ifft20 logic                           1626.53     1653.19     1664.07
registers added in release 1.2           0.00        3.65        in units
other units, root gates and the rest     2746.60     2739.35     2748.84
standard cells                           6540.19     6714.96     6647.44
utilization (layout check)               54.99%      56.27%      55.78%
=======================================  ==========  ==========  ==========

Release 1.3's column is ``make area-groups-port`` on run AU with its own
netlist as the reference, so that the words that changed their names stay
in their units, so the ten registers that release 1.2 added are counted in
fft20 and ifft20 there. The storage rewrite itself added 121 cells and 14.4 um2 at synthesis
(``runs/rtl_storage.rst``), most of it in fft20.

Not checked
-----------

The report's total equals the layout check's by construction once the
netlist and the layout hold the same instances on the same masters, which the
report checks first. No bad input can therefore show the final comparison
failing, and ``make test-area-groups`` shows the other refusals only. Sharing
the flow's cells over the units is a rule, not a measurement. The split of
``u_ifft20`` by cell kind was made for this record alone, with the report's
netlist reader, and is not a make target.
