# clock domain of each scan flop
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains [clock_source $clock] [list $inst $x $y]
    incr flop_count
}
dict for {domain flops} $domains {
    puts "scan flops on $domain: [llength $flops]"
}

# chain lengths
# scan_ports holds the indices of the scan_in and scan_out ports whose chains are stitched here
set scan_chains [llength $scan_ports]
set scan_chain_limit 700
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
    error "$flop_count scan flops need chains of $chain_length, over the limit of $scan_chain_limit"
}

# flop order
# the smaller domains come first and are walked nearest first, so that they fill the first chain together with the
# core flops nearest to them. The core flops are then swept by angle around the scan pins, so that each chain
# takes a wedge of the block that starts and ends near its own pins.
set pin_x 0.0
set pin_y 0.0
foreach chain $scan_ports {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / $scan_chains}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / $scan_chains}]
}

proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
    }
    return $order
}

set small_domains [lsort -command {apply {{a b} {
    upvar domains domains
    expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]
set main_domain [lindex $small_domains end]
set small_domains [lrange $small_domains 0 end-1]

set sequence {}
set x $pin_x
set y $pin_y
foreach domain $small_domains {
    foreach flop [nearest_first [dict get $domains $domain] $x $y] {
        lappend sequence [list {*}$flop $domain]
        lassign $flop inst x y
    }
}
set swept {}
foreach flop [dict get $domains $main_domain] {
    lassign $flop inst fx fy
    lappend swept [list {*}$flop [expr {atan2($fy - $pin_y, $fx - $pin_x)}]]
}
foreach flop [lsort -real -decreasing -index 3 $swept] {
    lappend sequence [list {*}[lrange $flop 0 2] $main_domain]
}

# chains
# each domain's part of a chain is walked nearest first, from the scan pins or from the end of the part before it
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set first [expr {$index * $chain_length}]
    set part [lrange $sequence $first [expr {$first + $chain_length - 1}]]
    set segments {}
    foreach flop $part {
        set domain [lindex $flop 3]
        if {[llength $segments] == 0 || [lindex $segments end-1] ne $domain} {
            lappend segments $domain {}
        }
        lset segments end [concat [lindex $segments end] [list [lrange $flop 0 2]]]
    }
    set ordered {}
    set x $pin_x
    set y $pin_y
    foreach {domain flops} $segments {
        set walk [nearest_first $flops $x $y]
        lassign [lindex $walk end] inst x y
        lappend ordered $domain $walk
    }
    lappend chains $ordered
}

# a chain, or a segment ahead of a lockup latch, must not end on the first stage of a synchronizer, whose output
# would then leave its synchronizer through the chain; the last flop of the segment that is no first stage is moved
# to its end
proc first_stage {inst} {
    regexp {\.u_[a-z_]*sync\.stage_1} [$inst getName]
}
set fixed_chains {}
foreach ordered $chains {
    set fixed {}
    foreach {domain walk} $ordered {
        set index [expr {[llength $walk] - 1}]
        while {$index >= 0 && [first_stage [lindex $walk $index 0]]} {
            incr index -1
        }
        if {$index < 0} {
            error "a chain segment on $domain holds only first stages of synchronizers"
        }
        set flop [lindex $walk $index]
        set walk [lreplace $walk $index $index]
        lappend walk $flop
        lappend fixed $domain $walk
    }
    lappend fixed_chains $fixed
}
set chains $fixed_chains

# stitching
# SI of every flop takes the previous flop's QN, so the chains invert. A DLLx1 clocked by the launching domain
# follows the last flop of each domain, since it holds the data for the low half of the shift clock against skew
# between the trees. The output buffers from synthesis lose their tie cell, and the input buffers are kept from repair
# like the other port buffers.
# Each chain's ends pass an AND with scan_en: the SI pins are timed whatever scan_en holds, so without the gates the
# tester's 3000 ps budgets would be timed against the 833 ps core period in functional use. With them scan_out stays
# at 0 there, as in the RTL.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set tie_nets {}
set latches 0
set report {}
foreach chain $scan_ports ordered $chains {
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out [$block findNet "scan_out\[$chain\]"]

    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm A] connect $scan_in
    [$input_buffer findITerm Y] connect $buffered
    $input_buffer setDoNotTouch 1
    set input_gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
    set previous [odb::dbNet_create $block scan_in_gated_$chain]
    [$input_gate findITerm A] connect $buffered
    [$input_gate findITerm B] connect $scan_enable
    [$input_gate findITerm Y] connect $previous
    foreach inst [list $input_buffer $input_gate] {
        $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y + 1.0) * $dbu)}]
        $inst setPlacementStatus PLACED
    }

    set order {}
    set count 0
    foreach {domain walk} $ordered {
        if {$count > 0} {
            set last [lindex $order end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_net_${chain}_$latches]
            [$latch findITerm Q] connect $previous
            set location [$last getLocation]
            $latch setLocation [lindex $location 0] [lindex $location 1]
            $latch setPlacementStatus PLACED
            incr latches
        }
        foreach flop $walk {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend order $inst
            incr count
        }
        lappend report $chain $domain [llength $walk]
    }

    set output_buffer ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} { set output_buffer [$iterm getInst] }
    }
    if {$output_buffer eq ""} { error "scan_out\[$chain\] has no driver to take the chain's end" }
    # a port buffer that placement keeps from repair is let go for the rewiring and kept again
    set kept [$output_buffer isDoNotTouch]
    $output_buffer setDoNotTouch 0
    set output_input [$output_buffer findITerm A]
    lappend tie_nets [$output_input getNet]
    $output_input disconnect
    set output_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$output_gate findITerm A] connect $previous
    [$output_gate findITerm B] connect $scan_enable
    [$output_gate findITerm Y] connect $gated
    $output_input connect $gated
    $output_buffer setDoNotTouch $kept
    set location [$output_buffer getLocation]
    $output_gate setLocation [lindex $location 0] [lindex $location 1]
    $output_gate setPlacementStatus PLACED
}
foreach net [lsort -unique $tie_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
}
puts "stitched $flop_count flops into $scan_chains chains with $latches lockup latches"

# scan enable tree
# scan_en is held by case analysis in the functional mode, so the repair has to be told to buffer it
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
global_connect
source flow/common/check_supplies.tcl

# chain report
set reports $::env(BUILD_DIR)/reports
set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-8s %-8s %s" chain flops latches domains]
set chain_flops {}
foreach {chain domain flops} $report {
    dict lappend chain_domains $chain "$domain $flops"
    dict incr chain_flops $chain $flops
}
dict for {chain flops} $chain_flops {
    set segments [dict get $chain_domains $chain]
    puts $file [format "%-6s %-8d %-8d %s" $chain $flops [expr {[llength $segments] - 1}] [join $segments ", "]]
}
close $file

source flow/common/check_scan.tcl

