# rx and tx ports: the cells between each pin and its partition pin, the first one's distance from the pin and
# from the partition pin, and the routed length from the pin to the partition pin where the nets are routed
set block [ord::get_db_block]

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [ord::dbu_to_microns [$wire getLength]]
}

proc pin_centre {bbox} {
    return [list [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
}

set report [open $::env(BUILD_DIR)/reports/port_buffers_$port_buffer_stage.rpt w]
puts $report [format "%-16s %-5s %-22s %9s %9s %8s %8s %9s" port cells buffer x y to_pin to_part wire]
set counts [dict create]
set distances [dict create]
set lengths [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^(rx|tx)_(valid|data|rst_n)_\d} [$bterm getName] -> kind]} continue
    lassign [pin_centre [$bterm getBBox]] pin_x pin_y

    # follow the path through single cells to the partition
    set net [$bterm getNet]
    set cells {}
    set partition_pin ""
    set length 0.0
    for {set hop 0} {$hop < 20 && $partition_pin eq ""} {incr hop} {
        set length [expr {$length + [routed_length $net]}]
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set partition_pin $iterm
            } elseif {[lsearch -exact $cells $inst] < 0} {
                set next $inst
            }
        }
        if {$partition_pin ne "" || $next eq ""} break
        lappend cells $next
        set following ""
        foreach iterm [$next getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other getName] ne [$net getName]} {
                set following $other
            }
        }
        if {$following eq ""} break
        set net $following
    }
    if {$partition_pin eq ""} {
        error "[$bterm getName] reaches no partition pin through single cells"
    }
    lassign [pin_centre [$partition_pin getBBox]] part_x part_y
    if {[llength $cells] == 0} {
        puts $report [format "%-16s %-5d %-22s %9s %9s %8s %8s %9.2f" [$bterm getName] 0 - - - - - $length]
        dict incr counts $kind,unbuffered
    } else {
        set buffer [lindex $cells 0]
        lassign [$buffer getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set to_pin [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set to_part [expr {abs($x - $part_x) + abs($y - $part_y)}]
        puts $report [format "%-16s %-5d %-22s %9.3f %9.3f %8.2f %8.2f %9.2f" [$bterm getName] [llength $cells] \
            [$buffer getName] $x $y $to_pin $to_part $length]
        dict incr counts $kind,buffered
        dict lappend distances $kind [expr {max($to_pin, $to_part)}]
    }
    dict incr counts $kind
    dict lappend lengths $kind $length
}

# summary
foreach kind {rx tx} {
    set total [tcl::mathop::+ {*}[dict get $lengths $kind]]
    set line [format "%s: %d ports, %d with a buffer" $kind [dict get $counts $kind] \
        [expr {[dict exists $counts $kind,buffered] ? [dict get $counts $kind,buffered] : 0}]]
    if {[dict exists $distances $kind]} {
        append line [format ", first cell at most %.2f um from its pin and its partition pin" \
            [tcl::mathfunc::max {*}[dict get $distances $kind]]]
    }
    append line [format ", wire %.1f um in all, %.2f um a port" $total [expr {$total / [dict get $counts $kind]}]]
    puts $report $line
}
close $report
