Storage words as registers
==========================

Release 1.2 failed the sign-off command's RTL check on the partition. Its
Yosys reader collects each of six arrays into one memory and then cannot map
it, because every word is written from the clock of its own gate. Run on the
RTL of 8955958 against release 1.2's routed partition
(``signoff run signoff/ffbr_port.toml --only rtl -D layout=...``), the
reader printed:

.. code-block:: text

   Not mapping memory \u_rx_link.u_fifo.storage in module \ffbr_port (write clock 1 is incompatible with other clocks).
   Not mapping memory \u_fft20.store in module \ffbr_port (write clock 2 is incompatible with other clocks).
   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The same message came for ``u_tx_link.u_fifo.storage``, ``u_fft20.sample``,
``u_fft20.hold`` and ``u_ifft20.store``. Each word is now a register of its
own, declared in the generate block that holds its gate, and the reads take
the words from packed vectors. The gates, enables and read timing are those
of release 1.2.

=========================  ===============================================
release 1.2 array          register of one word
=========================  ===============================================
async_fifo ``storage[i]``  ``g_word[i].word``
fft20 ``sample[n]``        ``g_sample[n].sample_word``
fft20 ``store[r][c]``      ``g_store_row[r].g_store_column[c].store_word``
fft20 ``hold[h]``          ``g_hold[h].hold_word``
ifft20 ``store[r][c]``     ``g_store_row[r].g_store_column[c].store_word``
=========================  ===============================================

The partition was rebuilt through routing on the RTL of be88795
(``make THREADS=4 route-port``, run AQ). The RTL check passes on it, 7 of 7
items in 398 s, and also on release 1.2's routed partition, 7 of 7 items in
501 s. In both, 527 of 24,457 compare points, in the analysis bank's lanes,
rest on 20,000 random cycles and not on a proof. ``make equivalence-port``
proves the placed netlist equal to the RTL (EQUIVALENT, exit 0). The FIFO
crossing now names ``g_word[*].word`` and takes the same 768 bits as before,
and the crossings check passes 15 of 15 items. The unit benches pass (21, 26,
34 and 28 items) and so does the sign-off bench at both levels. The top's RTL
check passes, 6 of 6 items, on release 1.2's top layout, since the top holds
the partition as a macro.

==============================  ===========  ===========
partition                       release 1.2  be88795
==============================  ===========  ===========
cells after synthesis           39,515       39,636
registers after synthesis       8,015        8,015
clock gates after synthesis     128          128
area after synthesis (um2)      6,611.6      6,626.0
routed logic cells              43,689       43,994
routed flops                    8,015        8,015
routed clock gates              187          187
hold buffers                    1,958        2,240
standard-cell area (um2)        6,715.0      6,765.7
utilization                     56.3%        56.6%
setup at SS, flow (ps)          +15.1        +11.1
hold at FF, flow (ps)           +8.5         +9.1
==============================  ===========  ===========

Release 1.2's RTL synthesized again on 4 threads gave 39,515 cells, so the
121 extra cells come from the new read form. Synthesis of fft20 alone gives
95 more cells, while the FIFOs and ifft20 keep their cell counts and area. The
routed counts come from ``scripts/check_layout.py``. The layout check still
fails on utilization (56.6% against 52 to 56%), as it did in release 1.2.

The lockstep comparison with release 1.1 (``make lockstep``) stops on the
FIFO and transform arrays of release 1.1, which no longer have a register of
the same name, so it was not run on this RTL. The mutant draws moved at both
levels. The partition catches its draw with three survivors, one of them new
(``rtl/async_fifo.sv:91``, ``write_take && write_rst_n`` stuck at 1 in
``u_rx_link.u_fifo.g_word[0].word``). The top still catches 25 of 30, and one
survivor moved to ``u_port_2.u_fft20.g_sample[15].sample_word[25]`` stuck
at 0.
