if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/idle_ratio.tcl IDLE WORKLOAD, each run named by the prefix of its reports"
    exit 2
}
lassign $argv idle workload

# limits
# idle standard-cell power in percent of full load, and the share of pins that must take their activity from the
# simulation, below which the figure would rest on the timer's defaults
set limit 15
set least_annotated 95.0
set faults 0

proc fault {message} {
    puts "FAIL $message"
    incr ::faults
}

proc watts {text} {
    expr {[string is double -strict $text] && $text >= 0}
}

proc read_report {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fault "$path is missing or empty"
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc read_groups {path} {
    set text [read_report $path]
    if {$text eq ""} {
        return {}
    }
    if {![regexp -line {^\s+Power\s+Power\s+Power\s+Power \(Watts\)$} $text]} {
        fault "$path: no power table in watts"
        return {}
    }
    set groups [dict create]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set rows [regexp -all -inline -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+\[0-9.\]+%\$" $text]
        if {[llength $rows] != 5} {
            fault "$path: [expr {[llength $rows] / 5}] rows for $group, one expected"
            return {}
        }
        set values [lrange $rows 1 end]
        foreach value $values {
            if {![watts $value]} {
                fault "$path: $group value '$value' is not a power"
                return {}
            }
        }
        dict set groups $group $values
    }
    for {set column 0} {$column < 4} {incr column} {
        set sum 0.0
        foreach group {Sequential Combinational Clock Macro Pad} {
            set sum [expr {$sum + [lindex [dict get $groups $group] $column]}]
        }
        set total [lindex [dict get $groups Total] $column]
        if {abs($sum - $total) > 0.001 * $total + 1e-9} {
            fault "$path: the groups add up to $sum W in column [expr {$column + 1}], the total row gives $total W"
            return {}
        }
    }
    return $groups
}

proc read_blocks {path} {
    set text [read_report $path]
    if {$text eq ""} {
        return {}
    }
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    set number {[0-9.]+e[-+][0-9]+}
    foreach line [split $text \n] {
        if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\$" $line -> internal switching leakage total name]} {
            set values [list $internal $switching $leakage $total]
            foreach value $values {
                if {![watts $value]} {
                    fault "$path: value '$value' of $name is not a power"
                    return {}
                }
            }
            set sums [lmap sum $sums value $values {expr {$sum + $value}}]
            incr count
        } elseif {![regexp {^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+|)\s*$} $line]} {
            fault "$path: unread line '$line'"
            return {}
        }
    }
    if {$count == 0} {
        fault "$path lists no block"
        return {}
    }
    return [list $count {*}$sums]
}

proc read_annotation {path} {
    set text [read_report $path]
    if {$text eq ""} {
        return {}
    }
    set pins [dict create]
    foreach line [split [string trim $text] \n] {
        if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
            dict set pins $source $count
        } else {
            fault "$path: unread line '$line'"
            return {}
        }
    }
    set total 0
    dict for {source count} $pins {
        incr total $count
    }
    if {![dict exists $pins saif] || $total == 0} {
        fault "$path: no pin has activity from the file"
        return {}
    }
    return [list [dict get $pins saif] $total]
}

proc milliwatts {watts} {
    format %.4f [expr {$watts * 1000.0}]
}

set standard [dict create]
foreach {run prefix} [list idle $idle workload $workload] {
    set groups [read_groups $prefix.power.rpt]
    set blocks [read_blocks $prefix.blocks.rpt]
    set annotation [read_annotation $prefix.annotation.rpt]
    if {$groups eq "" || $blocks eq "" || $annotation eq ""} {
        continue
    }

    # the standard cells are the total less the blocks, and the blocks must be exactly the macro and pad groups,
    # which shows that no kit cell fell into them and no block into the others
    lassign $blocks count block_internal block_switching block_leakage block_total
    lassign [dict get $groups Total] internal switching leakage total
    set internal [expr {$internal - $block_internal}]
    set switching [expr {$switching - $block_switching}]
    set leakage [expr {$leakage - $block_leakage}]
    set cells [expr {$internal + $switching + $leakage}]
    set grouped 0.0
    foreach group {Macro Pad} {
        set grouped [expr {$grouped + [lindex [dict get $groups $group] 3]}]
    }
    if {abs($grouped - $block_total) > 0.001 * $block_total + 1e-9} {
        fault "$run: the macro and pad groups hold [milliwatts $grouped] mW, the $count blocks [milliwatts $block_total] mW"
        continue
    }
    if {$internal < -1e-9 || $switching < -1e-9 || $leakage < -1e-9} {
        fault "$run: the blocks take more than the total"
        continue
    }

    lassign $annotation from_file pins
    set share [expr {100.0 * $from_file / $pins}]
    puts [format "%-8s standard cells %s mW (internal %s, switching %s, leakage %s), %d blocks %s mW" $run \
        [milliwatts $cells] [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] $count \
        [milliwatts $block_total]]
    puts [format "%-8s activity from the file on %d of %d pins (%.1f%%)" $run $from_file $pins $share]
    if {$share < $least_annotated} {
        fault [format "%s: activity from the file on %.1f%% of the pins, %.0f%% needed" $run $share $least_annotated]
        continue
    }
    dict set standard $run $cells
}

if {[dict size $standard] != 2} {
    fault "idle ratio not computed"
    exit 1
}
if {[dict get $standard workload] <= 0.0} {
    fault "no standard-cell power under the workload"
    exit 1
}
set ratio [expr {100.0 * [dict get $standard idle] / [dict get $standard workload]}]
if {$faults == 0 && $ratio <= $limit} {
    puts [format "PASS idle ratio %.2f%% (limit %s%%)" $ratio $limit]
    exit 0
}
puts [format "FAIL idle ratio %.2f%% (limit %s%%)" $ratio $limit]
exit 1
