source flow/common/libraries.tcl
source flow/ffbr_top/settings.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band grid
# the band's rails reach the mesh through M5 straps and via stacks up to M8, whose straps are kept under the deck's
# 640 nm width limit, since each stack leaves M6 and M7 pads as wide as the straps it joins. M7 straps cross the
# partitions' M6 supply straps. M6 to M7 vias take a cut pitch of 0.078 um and M8 to M9 vias one of 0.114 um for
# the spacing rules.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$m5_strap_span - 0.24}] -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -extend_to_boundary
# the partitions' edges lie on multiples of 2.7 um or 0.54 um below them, and every M8 strap keeps 0.5 um or more
# from them, since the M5 straps reach out to the nearest M8 strap and those that came within 0.12 um of a
# partition blocked its pins. The straps centred 1.08 um above the multiples also fall on the strips' rows.
add_pdn_stripe -grid top -layer M8 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.54 -starts_with POWER \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# port buffer strips
# each strip's rows lie under one VDD strap on M8, which its M5 straps reach, and a VSS strap on M6 on the
# partition's side of a VDD strap under the M8 one joins them to the M7 straps
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - [ord::dbu_to_microns [$core yMin]]}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.228 -pitch 10.8 -offset 0.024 -starts_with GROUND \
    -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.228 -pitch 10.8 -offset [expr {$core_height - 1.056}] \
    -starts_with GROUND -number_of_straps 1
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# reorder buffers
# the memories' M4 rails get M5 straps of their own, kept 1.7 um or more from either edge: band straps across the
# pin edge put M4 to M5 vias on the rails beside the pins, where the router could not reach them
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 2.16
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch 0.078

# partitions
# a partition's supply straps are joined by vias from the top's straps on the layer above them, which cross them
set supply_layer ""
foreach mpin [[[[ord::get_db] findMaster ffbr_port] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$supply_layer eq "" || [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
            set supply_layer $layer
        }
    }
}
set tech [[ord::get_db] getTech]
set strap_layer [$tech findRoutingLayer [expr {[$supply_layer getRoutingLevel] + 1}]]
define_pdn_grid -name partitions -macro -cells ffbr_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list [$supply_layer getName] [$strap_layer getName]] -cut_pitch 0.078

pdngen

source flow/common/check_supplies.tcl

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
