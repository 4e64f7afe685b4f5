set start_time [clock seconds]
source flow/common/corners.tcl
read_liberty -corner slow $::env(PORT_LIB)
read_liberty -corner fast $::env(PORT_FAST_LIB)
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc -mode func constraints/ffbr_top_func.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/ffbr_top_shift.sdc [dict create slow ffbr_port_slow fast ffbr_port_fast]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
source flow/ffbr_top/clock_report.tcl
source flow/common/clock_source.tcl
source flow/common/hooks.tcl
source flow/common/reroute.tcl
layout_hook top_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast shift_slow shift_fast}
set hold_margin 10.0

proc worst_slack {delay scene} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1}
    set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {set slack}]
    if {[llength $slacks] == 0} { error "no slack in scene $scene:\n$text" }
    return [tcl::mathfunc::min {*}$slacks]
}

proc report_slacks {label} {
    global scenes slacks
    foreach scene $scenes {
        foreach delay {max min} {
            set slack [worst_slack $delay $scene]
            dict set slacks $label $scene $delay $slack
            puts [format "%s: %s %s worst slack %.1f ps" $label $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# release layout as it stands
# names, masters and places of the cells, the pins of every net and a fingerprint of its wires, for the figures
# and for the nets whose pins the patch changes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slacks release

set start_cells [dict create]
set start_fill [dict create]
foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set start_fill [$inst getName] $place
    } else {
        dict set start_cells [$inst getName] $place
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set data {}
    for {set i 0} {$i < [$wire count]} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return "[$wire count] [zlib crc32 $data]"
}

proc pin_snapshot {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}

set start_pins [pin_snapshot]
set start_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set start_wires [$net getName] [wire_print $net] }
}

# cells of release 1.0 stay where they are: they are locked around every step that places cells and kept from
# repair, which works on the patch's cells and nets alone
proc hold_cells {lock} {
    global block start_cells start_status
    if {$lock} { set start_status [dict create] }
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        if {$lock} {
            dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            $inst setPlacementStatus [lindex [dict get $start_status [$inst getName]] 0]
        }
    }
}

proc changed_nets {{snapshot ""}} {
    global block start_pins
    if {$snapshot eq ""} { set snapshot $start_pins }
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc keep_release_logic {keep} {
    global block start_cells start_status kept_nets
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        $inst setDoNotTouch [expr {$keep ? 1 : [lindex [dict get $start_status [$inst getName]] 1]}]
    }
    if {!$keep} {
        dict for {name touch} $kept_nets { [$block findNet $name] setDoNotTouch $touch }
        return
    }
    set changed [changed_nets]
    set kept_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $changed $net] >= 0} continue
        dict set kept_nets [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}

proc added_cells {} {
    global block start_cells
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend added $inst
        }
    }
    return $added
}

proc take_up_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# patch
remove_fillers
global_route -start_incremental
source flow/ffbr_top/status_patch.tcl
set patch [apply_status_patch $::env(STATUS_CONES)]
foreach key {cells flops references} {
    if {![dict exists $patch $key]} { error "the patch returned no $key" }
}
# the database keeps the brackets of flattened names escaped, so the DEF and the netlist name a new cell as they
# name its neighbours; a patch name written plainly is brought to that form
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

set new_cells {}
foreach name [dict get $patch cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the patch names cell $name, which is not in the design" }
    if {[dict exists $start_cells [escaped $name]]} { error "the patch names cell $name, which release 1.0 has" }
    if {[$inst getName] ne [escaped $name]} { $inst rename [escaped $name] }
    lappend new_cells $inst
}
set references [dict create]
set new_flops {}
foreach name [dict get $patch flops] {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL" || [lsearch -exact $new_cells $inst] < 0} { error "new flop $name is not among the new cells" }
    if {![string match SDF* [[$inst getMaster] getName]]} { error "new flop $name is a [[$inst getMaster] getName]" }
    if {![dict exists $patch references $name]} { error "the patch gives no clock reference for $name" }
    dict set references [$inst getName] [dict get $patch references $name]
    lappend new_flops $inst
}
puts "patch: [llength $new_cells] cells, [llength $new_flops] of them flops, [llength [changed_nets]] nets changed"
write_db $::env(BUILD_DIR)/patch.odb

# placement
# each new cell goes to the mean of the centres of the nets it joins, counting only pins already placed, so that
# cells that talk only to new cells follow those; nets of more than 40 pins (resets, enables) pull nowhere.
# The west end is fenced, so a new cell joins a fence where all its loads stand in it (the logic ahead of the
# strobe and ring hop registers), going to its loads' centre, or where its own place falls inside the fence.
proc net_centre {net skip} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [centre $inst] x y }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return {} }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc load_fence {inst} {
    set fences {}
    set points {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set other [$load getInst]
            if {[$other getPlacementStatus] eq "NONE"} { return {} }
            lappend fences [$other getRegion]
            lappend points [lrange [$load getAvgXY] 1 2]
        }
    }
    set fences [lsort -unique $fences]
    if {[llength $fences] != 1 || [lindex $fences 0] eq "NULL"} { return {} }
    list [lindex $fences 0] [mean $points]
}

proc fence_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $region }
        }
    }
    return NULL
}

set unplaced $new_cells
set fenced 0
while {[llength $unplaced] > 0} {
    set waiting {}
    set placed {}
    foreach inst $unplaced {
        lassign [load_fence $inst] fence point
        if {$fence eq ""} {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                set net_point [net_centre $net $inst]
                if {$net_point ne ""} { lappend points $net_point }
            }
            if {[llength $points] == 0} {
                lappend waiting $inst
                continue
            }
            set point [mean $points]
            set fence [fence_at {*}$point]
        }
        set master [$inst getMaster]
        lappend placed $inst $fence [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    }
    if {[llength $placed] == 0} {
        error "the new cells [lmap inst $waiting {$inst getName}] join no placed pin"
    }
    foreach {inst fence x y} $placed {
        if {$fence ne "NULL"} {
            $fence addInst $inst
            incr fenced
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}

set targets [dict create]
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
hold_cells 1
detailed_placement
hold_cells 0
check_placement -verbose
set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] px py
    set displacement [expr {max($displacement, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
puts [format "placement: %d new cells, %d of them in fences, at most %.2f um from their targets" [llength $new_cells] \
    $fenced $displacement]
write_db $::env(BUILD_DIR)/place.odb

# clocks
# each new flop takes the leaf of a register of its reference's module and clock branch (the same gate, or the
# same port where no gate stands between), the one nearest to it
proc branch_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc module_of {name} {
    string range $name 0 [expr {[string last . [regsub {\$.*$} $name {}]] - 1}]
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lappend registers $inst
}

set clock_leaves [dict create]
foreach flop $new_flops {
    set name [$flop getName]
    set reference [$block findInst [dict get $references $name]]
    if {$reference eq "NULL"} { error "the clock reference of $name, [dict get $references $name], is not in the design" }
    set root [branch_root [[$reference findITerm CLK] getNet]]
    set module [module_of [$reference getName]]
    set nearest $reference
    set nearest_distance [distance $flop $reference]
    foreach register $registers {
        if {[module_of [$register getName]] ne $module} continue
        set net [[$register findITerm CLK] getNet]
        if {[branch_root $net] ne $root} continue
        set d [distance $flop $register]
        if {$d < $nearest_distance} {
            set nearest $register
            set nearest_distance $d
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne "NULL"} { error "$name already has a clock, [[$clock getNet] getName]" }
    $clock connect $leaf
    dict set clock_leaves $name [list [$leaf getName] $root [clock_source $leaf] [$nearest getName] \
        [expr {$nearest_distance / $dbu}]]
    puts [format "clock: %s on %s (%s below %s), beside %s %.1f um away" $name [$leaf getName] [clock_source $leaf] \
        $root [$nearest getName] [expr {$nearest_distance / $dbu}]]
}
write_db $::env(BUILD_DIR)/clock.odb

# scan
# the top's chains are traced from their scan_in ports through buffers, inverters and the port gates. Each new flop
# goes between two neighbouring flops of one segment of its own domain, so it is never a segment's last flop and
# never ends a chain: the pair nearest to it, with 20 um added for each of the two off its own clock leaf and 60 um
# for one off its clock branch, in the chains within four flops of the shortest, so that the chains stay even, or
# else in any chain under the limit.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
            lappend found [list block $iterm]
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV)} $master] || ([string match AND2* $master] && $pin eq "A")} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc scan_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {}
    set flops {}
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} { error "scan chain $chain: [llength $next] elements follow net [$net getName]" }
        lassign [lindex $next 0] kind item
        if {$kind eq "block"} { return {} }
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            lappend segments $flops
            set flops {}
            set net [[$item findITerm Q] getNet]
            continue
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
    lappend segments $flops
    return $segments
}

set top_chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] && [llength [scan_chain $chain]] > 0} {
        lappend top_chains $chain
    }
}
set top_chains [lsort -integer $top_chains]

proc scan_pair {flop chains} {
    global dbu
    set leaf [[$flop findITerm CLK] getNet]
    set domain [clock_source $leaf]
    set root [branch_root $leaf]
    set best {}
    set best_score Inf
    foreach chain $chains {
        foreach segment [scan_chain $chain] {
            if {[llength $segment] < 2 || [clock_source [[[lindex $segment 0] findITerm CLK] getNet]] ne $domain} continue
            for {set i 1} {$i < [llength $segment]} {incr i} {
                set before [lindex $segment [expr {$i - 1}]]
                set after [lindex $segment $i]
                set score [expr {[distance $flop $before] + [distance $flop $after]}]
                foreach neighbour [list $before $after] {
                    set other [[$neighbour findITerm CLK] getNet]
                    if {$other eq $leaf} continue
                    set score [expr {$score + ([branch_root $other] eq $root ? 20.0 : 60.0) * $dbu}]
                }
                if {$score < $best_score} {
                    set best [list $chain $before $after]
                    set best_score $score
                }
            }
        }
    }
    return $best
}

set scan_links [dict create]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set lengths [dict create]
    foreach chain $top_chains {
        dict set lengths $chain [llength [concat {*}[scan_chain $chain]]]
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set even {}
    set open {}
    dict for {chain length} $lengths {
        if {$length >= 700} continue
        lappend open $chain
        if {$length <= $shortest + 4} { lappend even $chain }
    }
    set best [scan_pair $flop $even]
    if {$best eq ""} { set best [scan_pair $flop $open] }
    set domain [clock_source [[$flop findITerm CLK] getNet]]
    if {$best eq ""} { error "no $domain segment of the top's chains can take [$flop getName]" }
    lassign $best chain before after
    set scan_input [$after findITerm SI]
    set feed [$scan_input getNet]
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block eco_scan_[llength [dict keys $scan_links]]]
    }
    [$flop findITerm SI] connect $feed
    $scan_input disconnect
    $scan_input connect [$output getNet]
    [$flop findITerm SE] connect [[$after findITerm SE] getNet]
    dict set scan_links [$flop getName] [list $chain [$before getName] [$after getName]]
    puts [format "scan: %s into chain %s between %s and %s, %.1f um from both" [$flop getName] $chain [$before getName] \
        [$after getName] [expr {([distance $flop $before] + [distance $flop $after]) / $dbu}]]
}

# chain list for the shift check, in the form that the scan stage writes
set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-8s %-8s %s" chain flops latches domains]
set chain_lengths [dict create]
foreach chain $top_chains {
    set parts {}
    set total 0
    foreach segment [scan_chain $chain] {
        lappend parts "[clock_source [[[lindex $segment 0] findITerm CLK] getNet]] [llength $segment]"
        incr total [llength $segment]
    }
    dict set chain_lengths $chain $total
    puts $file [format "%-6s %-8d %-8d %s" $chain $total [expr {[llength $parts] - 1}] [join $parts ", "]]
}
close $file
source flow/common/check_scan.tcl
write_db $::env(BUILD_DIR)/scan.odb

# global route of the changed nets
set taken [take_up_wires [changed_nets]]
global_route -end_incremental
puts "global route: wires of $taken changed nets taken up"
estimate_parasitics -global_routing
report_slacks groute_patch

# repair of the new logic on global routes
# the release cells and every net whose pins the patch left alone are kept, so the repair can only size and
# buffer the patch's own cells and nets. As in the release stage, the test pins' case analysis is lifted for the
# slew repair, since the new scan enables hang on leaves of the scan_en tree.
hold_cells 1
keep_release_logic 1
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -case_ports -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 20
detailed_placement
keep_release_logic 0
hold_cells 0
set new_cells [added_cells]
take_up_wires [changed_nets]
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_slacks groute
write_db $::env(BUILD_DIR)/groute.odb

# detailed route
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [reroute_violations $reports/eco_drc.rpt 3]
puts "router violations: $violations"

# hold on extracted wires
# the new paths are those into the new flops and those from the new cells' outputs to the first register, gate,
# block or port pin; an end under the margin gets delay buffers at its pin, which are then placed and routed, for
# a few rounds
proc data_ends {} {
    global block new_cells
    set ends {}
    set seen {}
    set front {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                lappend front [$iterm getNet]
            } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin ne "CLK"} {
                lappend ends "[$inst getName]/$pin"
            }
        }
    }
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DLL|ICG)} [$master getName]]} {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
                }
            }
        }
    }
    return [lsort -unique $ends]
}

set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set short {}
    foreach end [data_ends] {
        set pin [get_pins $end]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $hold_margin} {
            lappend short $end $hold [get_property $pin slack_max]
        }
    }
    puts "hold round $round: [expr {[llength $short] / 3}] ends of new paths under $hold_margin ps"
    if {[llength $short] == 0 || $round == 4} break

    set before_round [pin_snapshot]
    hold_cells 1
    global_route -start_incremental
    foreach {end hold setup} $short {
        # a BUFx2 gives about 12 ps at the fast corner
        set count [expr {int(ceil(($hold_margin + 2.0 - $hold) / 12.0))}]
        if {$setup < 40.0 * $count} {
            puts [format "hold: %s misses by %.1f ps with only %.1f ps of setup, left as it is" $end $hold $setup]
            continue
        }
        lassign [split $end /] inst_name pin_name
        set inst [$block findInst $inst_name]
        lassign [centre $inst] x y
        for {set i 0} {$i < $count} {incr i} {
            set buffer [insert_buffer -buffer_cell [$hold_buffer getName] -load_pins [get_pins $end] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers]
            set fence [$inst getRegion]
            if {$fence ne "NULL"} { $fence addInst [$block findInst [get_full_name $buffer]] }
            incr hold_buffers
        }
        puts [format "hold: %s at %.1f ps, %d buffers" $end $hold $count]
    }
    detailed_placement
    hold_cells 0
    set new_cells [added_cells]
    take_up_wires [changed_nets $before_round]
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [reroute_violations $reports/eco_drc.rpt 3]
    puts "router violations: $violations"
}
puts "hold buffers on new paths: $hold_buffers"
write_db $::env(BUILD_DIR)/route.odb

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
source flow/common/check_supplies.tcl

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
write_verilog $::env(BUILD_DIR)/eco.v
set port_buffer_stage eco
source flow/ffbr_top/port_buffer_report.tcl

# figures against release 1.0
set added {}
set resized {}
set moved {}
set fill_changed 0
set final_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        if {![dict exists $start_fill $name] || [dict get $start_fill $name] ne $place} { incr fill_changed }
        continue
    }
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $start 0] ne [lindex $place 0]} { lappend resized $name }
    if {[lrange $start 1 end] ne [lrange $place 1 end]} { lappend moved $name }
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $final_cells $name] ? [continue] : $name}}]
set rerouted {}
set routed_new 0
set pins_changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_wires $name]} {
        incr routed_new
    } elseif {[dict get $start_wires $name] ne [wire_print $net]} {
        lappend rerouted $name
        if {[dict get $start_pins $name] ne [net_pins $net]} { incr pins_changed }
    }
}

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slacks eco
report_clock_arrivals $reports/eco_clock.rpt
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $reports/eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $reports/eco_hold_$scene.rpt
}
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco_limits.rpt
report_checks -path_delay max -corner slow -to [get_ports tx_data_*] -group_path_count 3 -digits 1 > $reports/eco_tx_outputs.rpt

# new paths on extracted wires
set file [open $reports/eco_new_paths.rpt w]
set new_setup Inf
set new_hold Inf
foreach end [data_ends] {
    set pin [get_pins $end]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "%-60s setup %8s hold %8s" $end $setup $hold]
    if {[string is double -strict $setup]} { set new_setup [expr {min($new_setup, $setup)}] }
    if {[string is double -strict $hold]} { set new_hold [expr {min($new_hold, $hold)}] }
}
close $file

# clock arrivals of the new flops against their neighbours: the register whose leaf they took, the other registers
# on that leaf and their scan neighbours
set file [open $reports/eco_new_flops_clock.rpt w]
puts $file [format "%-42s %-8s %-22s %-6s %8s %8s %6s %8s %8s  %s" flop clock leaf scene arrival beside skew \
    leaf_min leaf_max "scan neighbours"]
foreach flop $new_flops {
    set name [$flop getName]
    lassign [dict get $clock_leaves $name] leaf root domain reference
    lassign [dict get $scan_links $name] chain before after
    set leaf_pins {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop} continue
        lappend leaf_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach scene {slow fast} {
        set arrival [lindex [pin_arrival $name/CLK $domain $scene] 1]
        set reference_arrival [lindex [pin_arrival $reference/CLK $domain $scene] 1]
        set leaf_arrivals [lmap pin $leaf_pins {lindex [pin_arrival $pin $domain $scene] 1}]
        set line [format "%-42s %-8s %-22s %-6s %8.1f %8.1f %6.1f %8.1f %8.1f " $name $domain $leaf $scene $arrival \
            $reference_arrival [expr {$arrival - $reference_arrival}] [tcl::mathfunc::min {*}$leaf_arrivals] \
            [tcl::mathfunc::max {*}$leaf_arrivals]]
        foreach neighbour [list $before $after] {
            append line [format "  %s %.1f" $neighbour [lindex [pin_arrival $neighbour/CLK $domain $scene] 1]]
        }
        puts $file $line
        puts "clock arrival: $line"
    }
}
close $file

set file [open $reports/eco_figures.rpt w]
puts $file "cells_added [llength $added]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_resized [llength $resized]"
puts $file "cells_moved [llength $moved]"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "nets_rerouted_with_changed_pins $pins_changed"
puts $file "nets_rerouted_neighbours [expr {[llength $rerouted] - $pins_changed}]"
puts $file "nets_added $routed_new"
puts $file "fill_changed $fill_changed"
puts $file [format "new_paths_setup_ps %.1f" $new_setup]
puts $file [format "new_paths_hold_ps %.1f" $new_hold]
puts $file "hold_buffers $hold_buffers"
puts $file "router_violations $violations"
foreach chain $top_chains {
    puts $file "scan_chain_$chain [dict get $chain_lengths $chain]"
}
puts $file ""
puts $file [format "%-8s %-12s %-6s %10s %10s %10s %10s" check scene "" release groute_patch groute eco]
foreach scene $scenes {
    foreach delay {max min} {
        puts $file [format "%-8s %-12s %-6s %10.1f %10.1f %10.1f %10.1f" [expr {$delay eq "max" ? "setup" : "hold"}] \
            $scene ps {*}[lmap label {release groute_patch groute eco} {dict get $slacks $label $scene $delay}]]
    }
}
puts $file ""
foreach {label names} [list added $added removed $removed resized $resized moved $moved rerouted $rerouted] {
    foreach name $names { puts $file "$label $name" }
}
close $file
puts "eco figures: cells_added [llength $added], cells_removed [llength $removed], cells_resized [llength $resized],\
    cells_moved [llength $moved], nets_rerouted [llength $rerouted]"
puts "run time [expr {[clock seconds] - $start_time}] s"
