# supply straps of the top's rows on M5, which the outer pins keep clear of
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m5_strap_span 0.312

# power recovery
# the top reads a partition output's arrival from the timing view, which came out 73 ps earlier than flat timing on
# band_out_valid, since the partition's own tree is slower in the flat parasitics. The recovery therefore keeps that
# much more slack than the partition's: swapping the last buffer in front of the switch's slot tracker to RVT left
# flat setup at -30.3 ps
set recover_margin 140
set recover_keep 110
