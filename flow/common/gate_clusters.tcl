# leaf clock gates
# each gate below the root gates is copied before the tree is built, one copy for a cluster of at most max_sinks of
# its registers, placed among them. The tree builder then takes each copy as the leaf driver of its cluster and
# balances it beside the ungated registers, where one gate with a tree of its own below it put its registers a gate
# and a tree level behind their neighbours.

proc cluster_is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc cluster_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc cluster_is_root {inst root_gates} {
    foreach pattern $root_gates {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# the register pins split along the longer side into as few clusters of at most max_sinks as they fill, the two
# parts taking their share of the clusters. Halving until each part fits left 394 registers in 16 clusters of about
# 25, where 10 hold them.
proc cluster_split {sinks max_sinks {clusters 0}} {
    if {$clusters == 0} { set clusters [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}] }
    if {$clusters <= 1} { return [list $sinks] }
    set points [lmap iterm $sinks { concat $iterm [[$iterm getInst] getLocation] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set low_clusters [expr {$clusters / 2}]
    set cut [expr {[llength $sorted] * $low_clusters / $clusters}]
    set low [lmap point [lrange $sorted 0 [expr {$cut - 1}]] { lindex $point 0 }]
    set high [lmap point [lrange $sorted $cut end] { lindex $point 0 }]
    return [concat [cluster_split $low $max_sinks $low_clusters] [cluster_split $high $max_sinks [expr {$clusters - $low_clusters}]]]
}

proc gate_clusters {block root_gates cell max_sinks} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![cluster_is_root $inst $root_gates]} {
            lappend gates $inst
        }
    }
    set copies {}
    set total 0
    foreach gate $gates {
        set name [$gate getName]
        set net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                error "gate clusters: gate [[$iterm getInst] getName] below $name"
            }
            lappend sinks $iterm
        }
        set number 0
        foreach cluster [cluster_split $sinks $max_sinks] {
            if {[llength $cluster] > $max_sinks} { error "gate clusters: [llength $cluster] registers under a copy of $name" }
            if {$number == 0} {
                set copy $gate
                set cluster_net $net
            } else {
                set copy [odb::dbInst_create $block $master ${name}_leaf_$number]
                set cluster_net [odb::dbNet_create $block ${name}_leaf_${number}_clock]
                $cluster_net setSigType CLOCK
                foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect $cluster_net
                foreach iterm $cluster {
                    $iterm disconnect
                    $iterm connect $cluster_net
                }
            }
            $copy swapMaster $master
            set x 0
            set y 0
            foreach iterm $cluster {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
            $copy setPlacementStatus PLACED
            lappend copies $copy
            incr number
        }
        incr total $number
    }
    puts "gate clusters: [llength $gates] gates, $total leaf gates of at most $max_sinks registers"
    return $copies
}
