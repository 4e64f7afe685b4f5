source flow/common/libraries.tcl
source flow/ffbr_top/settings.tcl
read_lef $::env(PORT_LEF)
read_verilog $::env(BUILD_DIR)/synth/ffbr_top.v
link_design ffbr_top

# scan flops
source flow/common/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# partitions and reorder buffers
set partitions [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ffbr_port" && [regexp {u_port_(\d+)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_band_switch\D*(\d+)} [$inst getName] -> output]} {
        dict lappend buffers $output $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    error "partitions found: [dict keys $partitions]"
}
foreach output {0 1 2 3 4 5 6 7} {
    if {![dict exists $buffers $output] || [llength [dict get $buffers $output]] != 2} {
        error "output $output needs two reorder buffers"
    }
}

set port_master [$db findMaster ffbr_port]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set buffer_master [$db findMaster fakeregfile_128x64]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# die
# every coordinate below is a multiple of 2.16 um, which is 8 rows and 45 tracks of M4. The outer margin holds a
# strip of four rows for the rx and tx port buffers beside their pins, 0.54 um clear of the die edge and of the
# partitions.
set step 2.16
set outer_margin $step
set strip_rows_edge 0.54
set strip_rows_top 1.62
set side_margin [expr {2 * $step}]
set channel $step
set die_width [expr {2 * $side_margin + 4 * $port_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $step - 1e-6) * $step}]

# switch band
# the band is as tall as a buffer with margins, or as its cells need at half density, whichever is more. the rows
# above and below the buffers carry every horizontal wire past them, since a buffer leaves only M6 free: with
# 2.16 um margins global routing overflowed there by 1,047 tracks and with 4.32 um it did not. With 6.48 um the
# placer once spread the map banks 75 um west of the middle, and the router could not close M6 over the corners
# of output 6's east buffer, which carried 32% more than it could fill; 8.64 um gives those corners a third more
# tracks
set band_margin [expr {4 * $step}]
set band_density 0.5
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set buffer_area [expr {16 * ($buffer_width + 2 * $step) * ($buffer_height + 2 * $step)}]
set band_height [expr {max($buffer_height + 2 * $band_margin, ($cell_area / $band_density + $buffer_area) / $die_width)}]
set band_height [expr {ceil($band_height / $step - 1e-6) * $step}]
set band_bottom [expr {$outer_margin + $port_height}]
set band_top [expr {$band_bottom + $band_height}]
set die_height [expr {$band_top + $port_height + $outer_margin}]
set die_height [expr {ceil($die_height / $step - 1e-6) * $step}]
puts [format "floorplan: die %.3f x %.3f um, band %.3f um tall, %.0f um2 of cells" $die_width $die_height $band_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $strip_rows_edge $die_width [expr {$die_height - $strip_rows_edge}]]
source $platform/openRoad/make_tracks.tcl

# block placement
# a block is moved by less than a track, towards the band and east, so that its edge pins lie on the top's tracks
# whatever its orientation
proc track_shift {inst layer_name axis direction} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $tech_layer} continue
                set pin [$iterm getBBox]
                if {$axis eq "x"} {
                    lassign [$grid getGridPatternX 0] origin count pitch
                    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                } else {
                    lassign [$grid getGridPatternY 0] origin count pitch
                    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
                }
                set offset [expr {($centre - $origin) % $pitch}]
                if {$direction > 0} {
                    return [microns [expr {($pitch - $offset) % $pitch}]]
                }
                return [microns [expr {-$offset}]]
            }
        }
    }
    return 0.0
}

foreach port [dict keys $partitions] {
    set inst [dict get $partitions $port]
    set column [expr {$port < 4 ? $port : $port - 4}]
    set x [expr {$side_margin + $column * ($port_width + $channel)}]
    if {$port < 4} {
        set y $band_top
        set orientation R0
        set towards_band -1
    } else {
        set y $outer_margin
        set orientation R180
        set towards_band 1
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + [track_shift $inst M5 x 1]}]
    set y [expr {$y + [track_shift $inst M4 y $towards_band]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# west end
# the strobe register and the ring node's hop are kept at the band's west end, where the frame_strobe and ring
# pins enter; left free, the placer draws the strobe register 90 um into the band. the rest of the frame slot
# tracker stays free, since its bank select reaches every map entry within a cycle, and at the west end that path
# missed by 70 ps. the region is closed to other cells, so it is sized to its own registers at half density, and
# the buffers keep 17.28 um clear of the edge, since tapcell drops a row piece under 14 um
set west_cells {}
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_band_switch\.u_tracker\.strobe\$|^u_top_ctrl\.u_ring_hop\.} [$inst getName]]} {
        lappend west_cells $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {[llength $west_cells] == 0} {
    error "no strobe or ring hop registers found"
}
set west_bottom [expr {$band_bottom + $band_margin}]
set west_top [expr {$band_top - $band_margin}]
set west_width [expr {ceil($area / 0.5 / ($west_top - $west_bottom) / $step) * $step}]
set region [odb::dbRegion_create $block west_end]
odb::dbBox_create $region 0 [ord::microns_to_dbu $west_bottom] [ord::microns_to_dbu $west_width] \
    [ord::microns_to_dbu $west_top]
foreach inst $west_cells {
    $region addInst $inst
}
set west_end [expr {max($west_width, 8 * $step)}]
puts [format "floorplan: %d registers at the west end, %.2f um wide" [llength $west_cells] $west_width]

# reorder buffers
# each output's pair sits under the band_in pins of its partition, buffer a mirrored so that both face the gap
# between them, which holds the write and read logic and the hold buffers on the memory pins. inside the halos
# the gap keeps a 16.2 um row piece, over the 14 um below which tapcell drops it
set halo 2.16
set pair_gap 18.36
set pair_width [expr {2 * $buffer_width + $pair_gap}]
set centres [dict create]
foreach output [dict keys $buffers] {
    set sum 0.0
    set count 0
    foreach iterm [[dict get $partitions $output] getITerms] {
        if {[string match band_in_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            incr count
        }
    }
    dict set centres $output [expr {$sum / $count}]
}

# the two pairs of a column are pushed apart evenly where their pins would make them meet
set lefts [dict create]
foreach column {0 1 2 3} {
    set box [[dict get $partitions $column] getBBox]
    set column_left [expr {max([microns [$box xMin]], $west_end + $halo)}]
    set column_right [microns [$box xMax]]
    set south [expr {$column + 4}]
    lassign [lsort -real -index 1 [list [list $column [dict get $centres $column]] \
        [list $south [dict get $centres $south]]]] west east
    set west_left [expr {[lindex $west 1] - $pair_width / 2}]
    set east_left [expr {[lindex $east 1] - $pair_width / 2}]
    set overlap [expr {$west_left + $pair_width + 2 * $step - $east_left}]
    if {$overlap > 0} {
        set west_left [expr {$west_left - $overlap / 2}]
        set east_left [expr {$east_left + $overlap / 2}]
    }
    set west_left [expr {max($west_left, $column_left)}]
    set east_left [expr {min($east_left, $column_right - $pair_width)}]
    if {$west_left + $pair_width > $east_left} {
        error "column $column is too narrow for two buffer pairs"
    }
    dict set lefts [lindex $west 0] $west_left
    dict set lefts [lindex $east 0] $east_left
}

# pin access
# the memories' pins are 24 nm squares on M4, 48 nm from the M4 supply rails inside the memory. Where an M5 track
# crossed the pins of a west-facing buffer within 10 nm of their edge, the router dropped its vias there, against
# the rails, and left over 300 spacing faults at each of three buffers. Buffer b, facing west, is moved east by
# less than a track, so that the nearest track passes 8 nm outside its pin edge, as at the partition's memories.
# The east-facing buffers routed clean where they stood.
proc pin_edge_shift {left} {
    set tech_layer [[[ord::get_db] getTech] findLayer M5]
    lassign [[[ord::get_db_block] findTrackGrid $tech_layer] getGridPatternX 0] origin count pitch
    set edge [ord::microns_to_dbu $left]
    return [microns [expr {($origin + 8 - $edge) % $pitch}]]
}

set buffer_y [expr {$band_bottom + floor(($band_height - $buffer_height) / 2 / $step) * $step}]
foreach output [lsort -integer [dict keys $buffers]] {
    set left [expr {round([dict get $lefts $output] / 0.054) * 0.054}]
    set right [expr {$left + $buffer_width + $pair_gap}]
    lassign [lsort [dict get $buffers $output]] buffer_a buffer_b
    set right [expr {$right + [pin_edge_shift $right]}]
    place_macro -macro_name [$buffer_a getName] -location [list $left $buffer_y] -orientation MY -exact
    place_macro -macro_name [$buffer_b getName] -location [list $right $buffer_y] -orientation R0 -exact
    $buffer_a setPlacementStatus FIRM
    $buffer_b setPlacementStatus FIRM
    puts [format "floorplan: output %d buffers at x %.3f and %.3f, band_in pins centred at %.3f" $output $left $right \
        [dict get $centres $output]]
}

# hold room at the buffer pins
# every buffer input needs a few hold buffers at every corner, so global placement is kept out of a strip beside
# each pin edge; the blockage is soft, since the buffers that come later must be able to use it
set hold_room 4.32
foreach output [dict keys $buffers] {
    foreach inst [dict get $buffers $output] {
        set box [$inst getBBox]
        set low [microns [$box yMin]]
        set high [microns [$box yMax]]
        if {[$inst getOrient] eq "MY"} {
            set edge [expr {[microns [$box xMax]] + $halo}]
            create_blockage -region [list $edge $low [expr {$edge + $hold_room}] $high] -soft
        } else {
            set edge [expr {[microns [$box xMin]] - $halo}]
            create_blockage -region [list [expr {$edge - $hold_room}] $low $edge $high] -soft
        }
    }
}

# channels
# the channels and the side strips only carry the ring and the edge pins' wires, so they hold no cells
foreach ports {{0 1 2 3} {4 5 6 7}} {
    set edges [list 0.0]
    foreach port $ports {
        set box [[dict get $partitions $port] getBBox]
        lappend edges [microns [$box xMin]] [microns [$box xMax]]
        set bottom [microns [$box yMin]]
        set top [microns [$box yMax]]
    }
    lappend edges $die_width
    foreach {left right} $edges {
        create_blockage -region [list $left $bottom $right $top]
    }
}

# rows and taps
# the halo that the rows keep from every block would take the strips' rows too, so these are set aside before the
# rows are cut and put back afterwards
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $strip_rows_top + 1e-6 || [microns [$box yMin]] >= $die_height - $strip_rows_top - 1e-6} {
        lappend strip_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] \
            [$row getSpacing]]
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
set kept {}
foreach row [$block getRows] {
    lappend kept [$row getName]
}
foreach strip_row $strip_rows {
    lassign $strip_row name site x y orient count spacing
    if {$name in $kept} {
        error "row $name of a port buffer strip was not cut"
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
place_endcaps -left_edge TAPCELL_ASAP7_75t_R -right_edge TAPCELL_ASAP7_75t_R
place_tapcells -master TAPCELL_ASAP7_75t_R -distance 25

set strip_row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    if {$high <= $strip_rows_top + 1e-6 || $low >= $die_height - $strip_rows_top - 1e-6} {
        incr strip_row_count
    } elseif {$low < $band_bottom || $high > $band_top} {
        error "row [$row getName] lies outside the switch band and the port buffer strips"
    }
}
if {$strip_row_count != 8} {
    error "the port buffer strips hold $strip_row_count rows, 8 expected"
}

# pins over the partitions
# each partition's rx and tx pins lie in two groups at one M5 track in two on its outer edge. The top's pins of a
# group sit on the die edge across from them in the same order, at one track in four, so that the buffers between
# them can be reached from both sides, and they keep clear of the supply straps that run down into the strip
set pin_pitch 0.192
set pin_clearance 0.1
set tech_m5 [[$db getTech] findLayer M5]
lassign [[$block findTrackGrid $tech_m5] getGridPatternX 0] track_origin track_count track_pitch
set track_origin [microns $track_origin]
set track_pitch [microns $track_pitch]

proc clear_of_straps {x} {
    global m5_strap_pitch m5_strap_offset m5_strap_span pin_clearance
    set phase [expr {fmod($x, $m5_strap_pitch)}]
    return [expr {$phase < $m5_strap_offset - $pin_clearance || $phase > $m5_strap_offset + $m5_strap_span + $pin_clearance}]
}

set groups [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)_\w+_(\d)(\[\d+\])?$} [$bterm getName] -> kind port]} continue
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] eq [dict get $partitions $port]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "[$bterm getName] does not reach u_port_$port"
    }
    set box [$target getBBox]
    dict lappend groups $kind$port [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$bterm getName]]
}

set outer_pins {}
dict for {group members} $groups {
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    regexp {\d$} $group port
    set y [expr {$port < 4 ? $die_height : 0}]
    set centre [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
    set x [expr {$centre - ($count - 1) * $pin_pitch / 2}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    foreach member $members {
        while {![clear_of_straps $x]} {
            set x [expr {$x + $track_pitch}]
        }
        place_pin -pin_name [lindex $member 1] -layer M5 -location [list $x $y] -force_to_die_boundary
        lappend outer_pins [lindex $member 1]
        set x [expr {$x + $pin_pitch}]
    }
}
puts "floorplan: [llength $outer_pins] pins on the outer edges in [dict size $groups] groups"

# pins on the west edge
# the clocks, strobe, ring, scan and test pins face the west end of the band, where the strobe register and the
# ring node's hop sit
set west_pins {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $outer_pins [$bterm getName]] < 0} {
        lappend west_pins [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$band_bottom + $step}]-[expr {$band_top - $step}]
place_pins -hor_layers M4 -ver_layers M5

# released places
# the pin placer's choice within each region follows the netlist, so every pin then goes to its place in the
# released pin order, which chip integration has built around
source flow/common/released_pins.tcl
released_pins doc/ffbr_top_pins.rst 0.084

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
