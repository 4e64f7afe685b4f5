source flow/ffbr_port/settings.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 rails doubled on M2 carry the rows. M5 and M6 straps cross them every 5.4 um (20 rows); the M5 straps also
# cross the memories' M4 rails, and the M6 straps are the pins on which the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grid
# the memories bring VDD and VSS as M4 rails across their whole width. The coefficient store is 8.4 um wide, so at
# the core pitch one M5 strap of each supply crossed it and carried its whole current; the memories get M5 straps
# of their own at a fifth of that pitch, tied to the M6 straps above them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_64x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

source flow/common/check_supplies.tcl

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
