# supply straps of the top's rows on M5, which the outer pins keep clear of
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m5_strap_span 0.312

# power recovery
set recover_margin 60
set recover_keep 35
