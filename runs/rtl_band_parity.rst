Band parity path removed
========================

Design review finding P2: the output frame parity went from the switch's read
sections over ``band_in_parity`` into each partition, through a flop at the
partition edge and three in the inverse transform, to an input of the
synthesis bank that no statement read. The switch already applies the parity
to the samples it sends. Synthesis removed the partition's part, so the
partition's netlist carried only an unread input pin, while the top kept the
read sections' five-stage pipeline of the bit for every output. The path,
the pin and the pipeline are removed, and the partition's sign-off entry
that allowed the unread input goes with them.

Synthesis of both levels (``make synth-port synth-top``, slow corner, 8 and
4 threads), before on the RTL of f52c038 and after on the change:

==================  ======  =========  ==========  ======  =========  ==========
level               cells   registers  area (um2)  cells   registers  area (um2)
                    before  before     before      after   after      after
==================  ======  =========  ==========  ======  =========  ==========
``ffbr_port``       38,806  8,005      6,540.8     39,035  8,005      6,544.0
``ffbr_top`` own    19,937  5,537      7,285.5     19,846  5,497      7,273.4
==================  ======  =========  ==========  ======  =========  ==========

The partition's register count is unchanged, since synthesis had removed the
dead flops already. Its cell count moved by 0.6%, which is the spread of
synthesis from one netlist to the next rather than the change. The top lost
the 40 flops of the eight read pipelines.

The unit benches (``tb/unit/run_port.sh``, ``run_banks.sh``, ``run_fft.sh``,
``run_top.sh``) pass with 21, 26, 34 and 28 items. The switch's bench now
predicts the output frame parity from the strobes since the core reset
instead of reading it from the pin, so its parity checks became checks of
the exact sign on every odd-shift route. The four-state check
(``make check-unknown``) judges 59 signals instead of 67, without the
partitions' ``band_in_parity``, and passes. The top bench's runs are in
``runs/top_mutants.rst``, and the partition's rebuild and sign-off in
``runs/closure_signoff.rst``.

The partition's outline had been derived from its synthesized cell area.
With the new netlist it came out at 145.8 x 97.74 um instead of the frozen
146.556 x 97.2 um, so its floorplan now sets the frozen rows and sites
(352 rows of 2,674 sites), which the new netlist fills to 54.0% with its
placement growth.
