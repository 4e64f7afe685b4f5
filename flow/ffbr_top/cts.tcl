source flow/common/corners.tcl
read_liberty -corner slow $::env(PORT_LIB)
read_liberty -corner fast $::env(PORT_FAST_LIB)
read_db $::env(BUILD_DIR)/scan.odb
read_sdc constraints/ffbr_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# clock wires
# the trunk and the trees are routed on M5, whose 19 ohm/um the estimate takes instead of the platform's 51
set_wire_rc -clock -layer M5

# reorder buffer clock pins
# the tree builder would put the 32 memory clock pins on a macro tree of their own, apart from the write bus and
# read registers that talk to them. They are taken off before the tree and each gets a buffer of its own after
# it, placed at the pin and driven from the parent of the nearest register leaf of the switch gate's branch.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "reorder buffer clock pins taken off: [expr {[llength $memory_clocks] / 2}]"

# link clocks
# each rx and tx clock runs 2 um from its pin on the outer edge to its partition and needs no tree. A buffer could
# only stand in the switch band, and the first tree put one there at the end of a 190 um detour (123 ps), so the
# partition pins are taken off while the trees are built.
set link_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffbr_port"} continue
    foreach pin {rx_clk tx_clk} {
        set iterm [$inst findITerm $pin]
        lappend link_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# clock trees
# the partitions' core_clk and ring_clk pins are sinks with the insertion of the partition's own tree, which its
# routed timing views give, so the top's registers are balanced against the partition's registers and not against
# its pins. SLVT buffers, as in the partition, to keep the trunk short.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -max_skew 25 -useful_skew 0

foreach {iterm net} $link_clocks {
    $iterm connect $net
}

proc register_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend leaves {*}[register_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            incr registers
        }
    }
    if {$registers > 0} { lappend leaves $net }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]
foreach {iterm root} $memory_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance Inf
    foreach leaf [register_leaves $root] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest_distance} {
                set nearest $driver
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} { error "no register leaf under [$root getName] for [[$iterm getInst] getName]" }
    set leaf_buffer [$nearest getInst]
    set name [string map {. _ \[ _ \] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] [expr {$nearest_distance / double($dbu)}]]
}
estimate_parasitics -placement
repair_clock_tree -max_skew 25 -useful_skew 0
detailed_placement

# the top's own chains, walked again leaf by leaf now that the leaves exist, and checked again from the scan ports
set scan_ports {96 97 98 99 100 101 102 103}
source flow/ffbr_top/scan_reorder.tcl
source flow/common/clock_source.tcl
source flow/common/check_scan.tcl

# port budgets behind the tree
set ::clock_tree_built 1
read_sdc -mode func constraints/ffbr_top_func.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/ffbr_top_shift.sdc [dict create slow ffbr_port_slow fast ffbr_port_fast]
estimate_parasitics -placement

source flow/ffbr_top/clock_report.tcl
report_clock_arrivals $reports/cts_clock_before_repair.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1

# timing repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
source flow/common/check_supplies.tcl

# timing after repair
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_limits.rpt

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
write_verilog $::env(BUILD_DIR)/cts.v
