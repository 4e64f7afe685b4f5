Partition and top size at the first synthesis
=============================================

The first synthesis of the whole partition at TAPS = 6 (``make synth-port``,
slow corner, RVT, LVT and SLVT, 8 threads) gave::

    43319 cells, 9226 of them registers, area 7202.1
    slvt share 6.6% of 43316 cells

against the planned 28,000 cells. The transforms take about 25,000 cells in
a trial synthesis of their own, nearly half of it two frames of flop
storage, and the two banks about 17,700. The register count also broke the
scan target: twelve chains of at most 700 flops hold 8,400.

The synthesis bank held two ten-word flop buffers for transform frames that
arrive at any phase against its write window. These frames now wait in
spare words of the coefficient store, written through its write port as they
arrive and read back in the write window, where no bank reads coefficients.
At the top, the switch kept each source's word in a 64-bit register until
its bus slot. The partition holds ``band_out_data`` until its next word, so
the switch now takes the word from it directly. Neither change moves an
output sample.

==========================  ============  ================  ===============
level                       cells before  registers before  registers after
==========================  ============  ================  ===============
ffbr_port (synthesis)       43,319        9,226             8,005
ffbr_top own logic (quick)  15,678        5,997             5,431
==========================  ============  ================  ===============

The partition count after the change, 38,966 cells, comes from a synthesis
in a copy of the build folder with 4 threads. The top counts come from a
generic synthesis with the partitions and buffers as boxes, and are estimates.
The planned sizes in the specification are corrected accordingly.
