# scan chain order by clock leaf
# The chains were stitched by location before the tree existed, so almost every link joined two flops on different
# leaves. In shift mode such a link sees the whole spread of the early and late derates on the branches below the
# flops' common point, 40 ps and more on the top's long tree, and most links took three hold buffers. Two flops on
# one leaf share their whole clock path and meet hold with no buffer. Each segment of a top chain between lockup
# latches is therefore walked leaf by leaf: the leaves nearest first from the segment's first flop, and the flops of
# each leaf nearest first. The first and last flop of every segment stay where they are, so the scan ports, the
# lockup latches and the rule on synchronizer first stages are untouched, and no flop changes chain.
# Sourced with block and scan_ports set; relies on clock_source.tcl.

proc reorder_chain_next {net} {
    # the chain element that takes this net, through buffers and the scan_in and scan_out gates
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            lappend found [list port $inst]
        } elseif {[regexp {^(BUF|INV)} $master] || ([string match scan_in_gate_* [$inst getName]] && $pin eq "A")} {
            lappend found {*}[reorder_chain_next [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc reorder_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc reorder_nearest_first {items x y} {
    # items are {name x y ...}; returns them walked nearest first from x y
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

# the leaf crossings of a flop order: links whose two flops hang on different clock nets
proc reorder_crossings {flops} {
    set crossings 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set a [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
        set b [[[lindex $flops $i] findITerm CLK] getNet]
        if {$a ne $b} { incr crossings }
    }
    return $crossings
}

set reorder_before 0
set reorder_after 0
set reorder_links 0
set reorder_removed 0
foreach chain $scan_ports {
    # the chain as it stands, split into segments at the lockup latches
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {}
    set segment {}
    while 1 {
        set next [reorder_chain_next $net]
        if {[llength $next] != 1} {
            error "scan reorder: chain $chain has [llength $next] elements after net [$net getName]"
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            lappend segments $segment
            set segment {}
            set net [[$item findITerm Q] getNet]
            continue
        }
        lappend segment $item
        set net [[$item findITerm QN] getNet]
    }
    lappend segments $segment

    foreach segment $segments {
        if {[llength $segment] < 4} continue
        set first [lindex $segment 0]
        set last [lindex $segment end]
        set middle [lrange $segment 1 end-1]
        incr reorder_before [reorder_crossings $segment]

        # the middle flops grouped by clock net, each group with its centre
        set groups {}
        foreach inst $middle {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set group_items {}
        set tail_item {}
        dict for {leaf insts} $groups {
            set sx 0.0
            set sy 0.0
            foreach inst $insts {
                lassign [reorder_centre $inst] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set item [list $leaf [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
            if {$leaf eq $last_leaf} { set tail_item $item } else { lappend group_items $item }
        }
        lassign [reorder_centre $first] x y
        set group_order [reorder_nearest_first $group_items $x $y]
        # the last flop's own leaf comes last, so that the segment ends on it without a further crossing
        if {$tail_item ne ""} { lappend group_order $tail_item }

        set order [list $first]
        lassign [reorder_centre $first] x y
        foreach group $group_order {
            set items {}
            foreach inst [dict get $groups [lindex $group 0]] {
                lassign [reorder_centre $inst] fx fy
                lappend items [list $inst $fx $fy]
            }
            foreach item [reorder_nearest_first $items $x $y] {
                lappend order [lindex $item 0]
                set x [lindex $item 1]
                set y [lindex $item 2]
            }
        }
        lappend order $last
        if {[llength $order] != [llength $segment] || [llength [lsort -unique $order]] != [llength $segment]} {
            error "scan reorder: chain $chain lost flops in a segment ([llength $order] of [llength $segment])"
        }
        incr reorder_after [reorder_crossings $order]

        # SI of each flop after the first takes the QN of the one now before it; a buffer left without a load is
        # removed
        for {set i 1} {$i < [llength $order]} {incr i} {
            set inst [lindex $order $i]
            set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            if {$old eq $source} continue
            $scan_input disconnect
            $scan_input connect $source
            incr reorder_links
            while {$old ne "" && [llength [$old getBTerms]] == 0} {
                set loads 0
                set driver ""
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
                }
                if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
                set upstream [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                incr reorder_removed
                set old $upstream
            }
        }
    }
}
puts "scan reorder: $reorder_links links rewired, leaf crossings $reorder_before before and $reorder_after after,\
    $reorder_removed buffers removed"
