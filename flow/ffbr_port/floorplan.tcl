source flow/ffbr_port/settings.tcl
source flow/common/libraries.tcl

read_verilog $::env(BUILD_DIR)/synth/ffbr_port.v
link_design ffbr_port
read_sdc constraints/ffbr_port_func.sdc
source $platform/setRC.tcl

# core size
# the scan flops that replace the plain ones further down are counted already, so the area is the placed one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054
set core_area [expr {$core_rows * $row_height * $core_sites * $site_width}]
puts [format "cells %.1f um2, macros %.1f um2, core %d rows of %d sites, %.1f%% full with placement growth" \
    $cell_area $macro_area $core_rows $core_sites [expr {($cell_area * $placement_growth + $macro_area) * 100.0 / $core_area}]]

initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set centre [expr {($core_left + $core_right) / 2}]

# macros
# the delay lines stand against the west and east edges with their pin edge facing the lanes that read them, the
# west one mirrored; the coefficient store puts its pin edge on the centre line, the same distance from both banks.
# The band of memories ends a quarter of the core below the north edge, which leaves the rx and tx links a strip
# beside their pins and the transforms the south half beside the band pins.
set analysis_line {}
set synthesis_line {}
set coefficient_store {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_128x64" && [string match *analysis* $name]} { set analysis_line $inst }
    if {$master eq "fakeram7_128x64" && [string match *synthesis* $name]} { set synthesis_line $inst }
    if {$master eq "fakeregfile_64x64"} { set coefficient_store $inst }
}
foreach inst [list $analysis_line $synthesis_line $coefficient_store] {
    if {$inst eq ""} { error "a memory of the partition was not found by name" }
}

set ram_width [expr {[[$analysis_line getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$analysis_line getMaster] getHeight] / double($dbu)}]
set store_height [expr {[[$coefficient_store getMaster] getHeight] / double($dbu)}]
set band_top [expr {$core_bottom + $macro_band_top * $core_height}]
set band_middle [expr {$band_top - $ram_height / 2}]

place_macro -macro_name [$analysis_line getName] -orientation MY \
    -location [list $core_left [expr {$band_top - $ram_height}]]
place_macro -macro_name [$synthesis_line getName] -orientation R0 \
    -location [list [expr {$core_right - $ram_width}] [expr {$band_top - $ram_height}]]
place_macro -macro_name [$coefficient_store getName] -orientation R0 \
    -location [list $centre [expr {$band_middle - $store_height / 2}]]

# hold room at the memory pins
# every memory input needs a few hold buffers at every corner, so the global placer keeps a strip beside each pin
# edge free; the blockage is soft, since taps stand in it and the buffers that come later must be able to use it
foreach inst [list $analysis_line $synthesis_line $coefficient_store] {
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
        create_blockage -region [list $edge $low [expr {$edge + $hold_room_width}] $high] -soft
    } else {
        set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
        create_blockage -region [list [expr {$edge - $hold_room_width}] $low $edge $high] -soft
    }
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
# the converter links face the north edge, the switch band the south edge, and the ring runs west to east through
# every partition; ring_clk and ring_rst_n come along the switch band with the core clock, since the top distributes
# all its clocks and resets there, while rx and tx bring their own clock and reset beside their data
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
proc span {low high} {
    upvar width width
    format %.3f-%.3f [expr {$low * $width}] [expr {$high * $width}]
}

set_io_pin_constraint -pin_names [get_ports rx_*] -region top:[span 0.05 0.45] -group -order
set_io_pin_constraint -pin_names [get_ports tx_*] -region top:[span 0.55 0.95] -group -order
set_io_pin_constraint -pin_names [get_ports band_out_*] -region bottom:[span 0.03 0.43] -group -order
set_io_pin_constraint -pin_names [get_ports band_in_*] -region bottom:[span 0.60 0.95] -group -order
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode core_* ring_clk ring_rst_n}] -region bottom:[span 0.45 0.58]

# the ring pins keep to the band end of the west and east edges. A hop between neighbours then crosses the channel
# straight, and the hops from the north row to the south row and back to the top's node run through the band, where
# the top can buffer them; the side strips of the top hold no cells.
set ring_top [format %.3f [expr {$core_bottom + $ring_pin_share * $core_height}]]
set_io_pin_constraint -pin_names [get_ports ring_in_*] -region left:$core_bottom-$ring_top -group -order
set_io_pin_constraint -pin_names [get_ports ring_out_*] -region right:$core_bottom-$ring_top -group -order
place_pins -hor_layers M4 -ver_layers M5

# released places
# the pin placer's choice within each region follows the netlist, so every pin then goes to its place in the
# released pin order, which chip integration has built around
source flow/common/released_pins.tcl
released_pins doc/ffbr_port_pins.rst 0.084

# scan flops
source flow/common/scan_swap.tcl

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
