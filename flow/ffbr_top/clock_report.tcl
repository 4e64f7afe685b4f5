# arrival of each clock at the partitions' pins and at the reorder buffers, with the latency and skew at the
# registers; the early and late arrivals hold the 5% derates
proc pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        error "no rising arrival of $clock at $pin in scene $scene:\n$text"
    }
    return [list $early $late]
}

proc report_clock_arrivals {file} {
    set report [open $file w]
    foreach scene {slow fast} {
        foreach {clock pin_name} {core_clk core_clk ring_clk ring_clk} {
            set lates {}
            foreach port {0 1 2 3 4 5 6 7} {
                lassign [pin_arrival u_port_$port/$pin_name $clock $scene] early late
                puts $report [format "%-5s %-9s u_port_%d/%-9s %7.1f %7.1f" $scene $clock $port $pin_name $early $late]
                lappend lates $late
            }
            set low [tcl::mathfunc::min {*}$lates]
            set high [tcl::mathfunc::max {*}$lates]
            set line [format "%s: %s at the partition pins %.1f to %.1f ps, spread %.1f ps" $scene $clock $low $high \
                [expr {$high - $low}]]
            puts $report $line
            puts $line
        }
        set lates {}
        foreach pin [get_pins -hierarchical */wclk] {
            lappend lates [lindex [pin_arrival $pin core_clk $scene] 1]
        }
        foreach pin [get_pins -hierarchical */rclk] {
            lappend lates [lindex [pin_arrival $pin core_clk $scene] 1]
        }
        set line [format "%s: core_clk at the %d reorder buffer clock pins %.1f to %.1f ps" $scene [llength $lates] \
            [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
        puts $report $line
        puts $line
        with_output_to_variable text {report_clock_latency -clock core_clk -scenes $scene -digits 1}
        puts $report $text
        with_output_to_variable text {report_clock_latency -clock core_clk -scenes $scene -include_internal_latency -digits 1}
        puts $report $text
    }
    with_output_to_variable text {report_clock_skew -clock core_clk -digits 1}
    puts $report $text
    close $report
}
