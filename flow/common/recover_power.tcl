# power recovery
# on paths with recover_margin of setup slack at SS, cells move to the next smaller size of their kind and flavour,
# and LVT and SLVT cells of the smallest size to RVT. Cells on clock nets, gates, port buffers and cells held by
# dont_touch stay as they are. Changing every candidate at once slows some paths by several cells, so every changed
# cell on a path that ends below recover_keep goes back, round by round; the global routes' estimate runs up to
# 30 ps ahead of extraction on the top's long nets. The caller repairs hold behind it and routes the changed cells.
proc recover_power_totals {report} {
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no total in $report"
    }
    return $total
}

proc recover_power_slack {name} {
    set slack Inf
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

# the cell one size down of the same kind and flavour, or else the same size in RVT, but never one whose inputs
# load their nets more (XOR2x1 takes more than XOR2x2, for one)
proc recover_power_input_load {cell} {
    set loads {}
    foreach pin [get_lib_pins -quiet */$cell/*] {
        if {[get_property $pin direction] eq "input"} {
            dict set loads [get_property $pin name] [get_property $pin capacitance]
        }
    }
    return $loads
}

proc recover_power_choices {cell} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $cell -> kind size suffix flavour]} { return {} }
    set candidates {}
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
        set name ${kind}x${smaller}_ASAP7_75t_$flavour
        if {[get_lib_cells -quiet */$name] ne ""} {
            lappend candidates $name
            break
        }
    }
    if {[llength $candidates] == 0 && $flavour ne "R"} { lappend candidates ${kind}x$size${suffix}_ASAP7_75t_R }
    set loads [recover_power_input_load $cell]
    set choices {}
    foreach candidate $candidates {
        set heavier 0
        dict for {pin load} [recover_power_input_load $candidate] {
            if {![dict exists $loads $pin] || $load > [dict get $loads $pin]} { set heavier 1 }
        }
        if {!$heavier} { lappend choices $candidate }
    }
    return $choices
}

report_power -corner slow -digits 3 > $reports/recover_power_before.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
set recover_floor $recover_keep
set recover_area [rsz::design_area]

set candidates {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match ICG* $cell] || [regexp {^(clkbuf|input|output)} $name]} continue
    if {[llength [recover_power_choices $cell]] == 0} continue
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]] > 0} continue
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
    if {[get_property [get_lib_cells -of_objects $inst] is_sequential] && ![regexp {^(DFF|SDF)} $cell]} continue
    set slack [recover_power_slack $name]
    if {$slack ne "Inf" && $slack > $recover_margin} { lappend candidates [list $slack $name] }
}

foreach candidate $candidates {
    set name [lindex $candidate 1]
    set choices [recover_power_choices [get_property [get_cells $name] ref_name]]
    set recover_original($name) [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [lindex $choices 0]
}

# paths through the changed cells that end below recover_floor give their changed cells back, until none is left
set restored 0
for {set round 1} {$round <= 20} {incr round} {
    set pins [get_pins -of_objects [get_cells [array names recover_original]] -filter "direction == output"]
    if {[llength $pins] == 0} break
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $recover_floor]
    if {[llength $paths] == 0} break
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[info exists recover_original($name)]} {
                replace_cell [get_cells $name] $recover_original($name)
                unset recover_original($name)
                incr restored
            }
        }
    }
}

report_power -corner slow -digits 3 > $reports/recover_power_after.rpt
puts [format "power recovery: %d cells changed, %d of them taken back on paths below %.1f ps, worst slack %.1f ps" \
    [array size recover_original] $restored $recover_floor [sta::worst_slack -max]]
puts [format "power recovery: %s W before, %s W after at SS with default activity, cell area %.1f um2 before, %.1f after" \
    [recover_power_totals $reports/recover_power_before.rpt] [recover_power_totals $reports/recover_power_after.rpt] \
    [expr {$recover_area * 1e12}] [expr {[rsz::design_area] * 1e12}]]
report_checks -path_delay max -corner slow -format slack_only -digits 1
