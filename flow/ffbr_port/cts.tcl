source flow/ffbr_port/settings.tcl
source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/scan.odb
read_sdc -mode func constraints/ffbr_port_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# clock wires
# the trees are routed on M5, whose 19 ohm/um the estimate takes instead of the platform's 51
set_wire_rc -clock -layer M5

# memory clock pins
# the tree builder would give the memories a tree of their own, clocked apart from the registers that talk to them.
# A leaf that drives leaf gates counts as a register leaf, since the gates stand in for their registers there.
# Their clock pins are taken off before the tree, and after it each gets a buffer of its own beside the nearest
# register leaf of its branch, driven from that leaf's parent, so that it is clocked with those registers. A pin hung
# on the leaf itself came 30 ps late, since its 25 fF slows the whole leaf.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# clock trees
# core_clk passes its root gate and is balanced with the ungated branch beside it; rx_clk and tx_clk likewise.
# SLVT buffers keep the core tree inside its 250 ps of insertion at the slow corner, where LVT ones took 280 ps.
source flow/common/gate_clusters.tcl
gate_clusters $block $root_gates $leaf_gate_cell $leaf_gate_sinks
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -max_skew 60

proc register_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend leaves {*}[register_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master] || [string match ICG* $master]} {
            incr registers
        }
    }
    if {$registers > 0} { lappend leaves $net }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]
foreach {iterm root} $memory_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [register_leaves $root] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "no register leaf under [$root getName] for [[$iterm getInst] getName]" }
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
    }
    set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
repair_clock_tree -max_skew 60
detailed_placement

# port budgets behind the tree
# the budgets count from the mean arrival at the registers, which the constraints can only find once the tree stands
set ::clock_tree_built 1
read_sdc -mode func constraints/ffbr_port_func.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/ffbr_port_shift.sdc
estimate_parasitics -placement

report_clock_latency -clock core_clk -scenes slow -digits 1 > $reports/cts_latency.rpt
report_clock_latency -clock core_clk -scenes fast -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -clock core_clk -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1

# timing repair
repair_design
repair_timing -setup
repair_hold_with $hold_cells 10
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
source flow/common/check_supplies.tcl

# timing after repair
estimate_parasitics -placement
report_clock_latency -clock core_clk -scenes slow -digits 1 >> $reports/cts_latency.rpt
report_clock_latency -clock core_clk -scenes fast -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -clock core_clk -digits 1 >> $reports/cts_latency.rpt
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
