set started [clock milliseconds]
foreach name {MODE CORNER SDC PORT_NETLIST PORT_SPEF TOP_NETLIST TOP_SPEF REPORT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing needs $name in the environment"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}
if {$corner ni {SS TT FF}} {
    error "CORNER is $corner, not one of SS TT FF"
}
set_thread_count $::env(THREADS)

# libraries
# one corner a session, because with a second corner loaded the clock arrivals mix the two
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
set memories {fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
foreach memory $memories {
    read_liberty $library_dir/$memory.lib
}

# netlists
foreach netlist [list $::env(PORT_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} {
        error "no netlist $netlist"
    }
    read_verilog $netlist
}
link_design -hier ffbr_top

set partitions [lsort -dictionary [lmap cell [get_cells u_port_*] {get_full_name $cell}]]
if {$partitions ne {u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5 u_port_6 u_port_7}} {
    error "the top holds partitions '$partitions', not u_port_0 to u_port_7"
}
foreach partition $partitions {
    set cell [get_cells $partition]
    if {[get_property $cell ref_name] ne "ffbr_port" || ![get_property $cell is_hierarchical]} {
        error "$partition is not linked to the partition's netlist"
    }
}

# parasitics
# every copy of the partition gets the partition's own extraction, and the top's file ends at the partition pins
foreach file [list $::env(PORT_SPEF) $::env(TOP_SPEF)] {
    if {$file ne "none" && ![file exists $file]} {
        error "no parasitics $file"
    }
}
if {$::env(PORT_SPEF) eq "none"} {
    error "the partition needs its parasitics"
}
set parasitics {}
foreach partition $partitions {
    read_spef -path $partition $::env(PORT_SPEF)
    lappend parasitics $partition $::env(PORT_SPEF)
}
if {$::env(TOP_SPEF) ne "none"} {
    read_spef $::env(TOP_SPEF)
}
lappend parasitics ffbr_top $::env(TOP_SPEF)

# a driver without parasitics is harmless only where its net has no load, such as an unused carry output. A driver
# whose net has parasitics in part, as where the top's file stops at a partition pin, counts as a fault.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in:\n$annotation"
}
set section ""
set listed {unannotated {} {partially unannotated} {}}
set unannotated_loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    dict lappend listed $section $name
    if {$section ne "unannotated"} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated_loaded $name
    }
}
set partial_drivers [dict get $listed "partially unannotated"]
if {[llength [dict get $listed unannotated]] != $unannotated || [llength $partial_drivers] != $partial} {
    error "report_parasitic_annotation lists other drivers than it counts:\n$annotation"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# partition memories
# the top's constraints derate only the reorder buffers by 10%. The partition's memories also have one view for
# every corner, so they get the same 10% here as in the partition's own constraints.
set partition_memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
if {[llength $partition_memories] != 2} {
    error "the partition's memories are not both in the libraries read"
}
set_timing_derate -early 0.90 -cell_delay $partition_memories
set_timing_derate -late 1.10 -cell_delay $partition_memories

# partition crossings
# inside each partition the rx and tx clocks of its beam cross to and from the core clock through two-flop
# synchronizers, and the partition's functional constraints bound each crossing by one core period and cut its
# hold check, and treat the scan hops between its link clocks and the ring clock alike. The top's constraints
# carry only the ring crossings, so the partition's are repeated for every beam.
if {$mode eq "func"} {
    for {set beam 0} {$beam < 8} {incr beam} {
        foreach {launch capture} [list rx_clk_$beam core_clk core_clk rx_clk_$beam core_clk tx_clk_$beam tx_clk_$beam core_clk] {
            set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
        foreach {launch capture} [list ring_clk rx_clk_$beam tx_clk_$beam ring_clk] {
            set_max_delay 833.3 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# functional inputs of the partitions' scan flops in the shift mode
# scan_en holds every scan flop's SE at 1 while shifting, so no flop takes its D input in this mode; the cells' hold
# arc on D has no condition on SE. Inside a partition the functional paths cross between its link, ring and core
# domains, which the tester drives from one source: the partition alone meets their hold since its clock pins are
# balanced, but flat the link clocks enter from the outer edge and the core clock through the top's trunk, and they
# missed hold by up to 157 ps. The scan stage's check traces every scan flop's SE to scan_en.
if {$mode eq "shift"} {
    set partition_flops {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        if {[string match u_port_* [get_full_name $cell]]} {
            lappend partition_flops $cell
        }
    }
    if {[llength $partition_flops] == 0} {
        error "no scan flop found inside the partitions"
    }
    set_false_path -hold -to [get_pins -of_objects $partition_flops -filter "name == D"]
}

# worst paths
proc worst_end {side} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        error "no $side path is timed"
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

# failing endpoints, counted by launching and capturing clock and by the endpoint's pin name
proc failing_endpoints {side} {
    set kinds {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] >= 0} continue
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set kind [format "%-12s %-12s %s" [expr {$launch eq "" ? "none" : [get_name $launch]}] \
            [expr {$capture eq "" ? "none" : [get_name $capture]}] \
            [lindex [split [get_full_name [get_property $end endpoint]] /] end]]
        dict incr kinds $kind
    }
    return $kinds
}

# clock arrivals
# the late arrival of the rising core clock edge, with the derates; where that edge reaches a pin inverted, its
# falling arrival there counts instead
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text -> \
            rise_early rise_late fall_early fall_late]} {
        error "no arrival of the rising core_clk edge at [get_full_name $pin]:\n$text"
    }
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
    if {![llength $late]} {
        error "core_clk reaches [get_full_name $pin] with no late arrival:\n$text"
    }
    return [tcl::mathfunc::max {*}$late]
}

proc level_of {name} {
    set head [lindex [split $name /] 0]
    expr {[string match u_port_* $head] && [string first / $name] > 0 ? $head : "ffbr_top"}
}

# every memory is clocked by core_clk at both of its clock pins; the write clock of a register file has no
# clock-to-output arc, so all_registers leaves it out
set edge_triggered {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    dict set edge_triggered [get_full_name $pin] 1
}
set memory_cells [concat {*}[lmap memory $memories {get_cells -hierarchical -quiet -filter "ref_name == $memory"}]]
set memory_clock_pins [get_pins -of_objects $memory_cells -filter "is_clock == 1"]
set clock_pins {}
foreach pin [concat [all_registers -clock core_clk -clock_pins] $memory_clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
set insertion {}
set arrivals {}
set memory_pins 0
set register_pins 0
dict for {name pin} $clock_pins {
    set late [late_arrival $pin]
    lappend insertion [list $late $name]
    if {[get_property [get_property $pin instance] ref_name] in $memories} {
        incr memory_pins
        continue
    }
    if {![dict exists $edge_triggered $name]} continue
    incr register_pins
    dict lappend arrivals [level_of $name] [list $late $name]
    dict lappend arrivals flat [list $late $name]
}
if {$register_pins == 0 || $memory_pins != [llength $memory_clock_pins]} {
    error "core_clk reaches $register_pins register clock pins and $memory_pins of [llength $memory_clock_pins] memory clock pins"
}
set insertion [lsort -real -index 0 $insertion]

# figures
set report [open $::env(REPORT).partial w]
puts $report "flat timing of ffbr_top, mode $mode, corner $corner"
puts $report "constraints $::env(SDC)"
puts $report "netlist ffbr_port $::env(PORT_NETLIST)"
puts $report "netlist ffbr_top $::env(TOP_NETLIST)"
foreach {level file} $parasitics {
    puts $report "parasitics $level $file"
}
puts $report "unannotated drivers $unannotated, of which loaded [llength $unannotated_loaded], partly annotated $partial"

set failing {}
foreach {side check} {max setup min hold} {
    dict set failing $check [failing_endpoints $side]
    puts $report [format "%s slack %.1f ps at %s" $check {*}[worst_end $side]]
    puts $report [format "%s tns %.1f ps" $check [total_negative_slack -$side]]
    puts $report [format "%s failing endpoints %d" $check [tcl::mathop::+ 0 {*}[dict values [dict get $failing $check]]]]
}

puts $report [format "insertion core_clk %.1f ps at %s" {*}[lindex $insertion end]]
puts $report [format "insertion core_clk least %.1f ps at %s" {*}[lindex $insertion 0]]
puts $report "clock pins core_clk $register_pins registers $memory_pins memories"
foreach level [concat $partitions ffbr_top flat] {
    set sorted [lsort -real -index 0 [dict get $arrivals $level]]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    puts $report [format "skew core_clk %s %.1f ps from %.1f at %s to %.1f at %s" $level [expr {$late - $early}] \
        $early $early_pin $late $late_pin]
}
puts $report ""

# details
puts $report "details"
puts $report "unannotated drivers with a load, and partly annotated drivers"
foreach name [concat $unannotated_loaded $partial_drivers] {
    puts $report "  $name"
}
puts $report ""

foreach check {setup hold} {
    puts $report "failing $check endpoints by launching clock, capturing clock and pin"
    dict for {kind count} [dict get $failing $check] {
        puts $report [format "  %6d  %s" $count $kind]
    }
    puts $report ""
}

foreach side {max min} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 5 -format end -digits 1
    }
    puts $report $text
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max 0 -group_path_count 1000 -format end -digits 1
    }
    puts $report "failing endpoints, $side, at most 1000 a group"
    puts $report $text
    with_output_to_variable text {
        report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
    }
    puts $report $text
}

# subband ports
# the paths that each level timed against a budget alone
foreach {side pins} [list max [get_pins u_port_*/band_out*] min [get_pins u_port_*/band_out*] \
        max [get_pins u_port_*/band_in*] min [get_pins u_port_*/band_in*]] {
    with_output_to_variable text {
        report_checks -path_delay $side -through $pins -fields {slew capacitance fanout} -digits 1
    }
    puts $report $text
}

with_output_to_variable text {report_clock_latency -clock core_clk -digits 1}
puts $report $text
with_output_to_variable text {report_clock_skew -clock core_clk -digits 1}
puts $report $text
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
puts $report "constraint gaps"
puts $report $text

puts $report [format "run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $report "end of report"
close $report
file rename -force $::env(REPORT).partial $::env(REPORT)
