# violations left by the router
# the signal nets that the report names lose their wires and are routed again, for a few rounds; the supplies stay
proc count_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

proc reroute_violations {report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [count_violations $report]
        if {$violations == 0} { return 0 }
        set file [open $report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
        close $file
        global_route -start_incremental
        set nets 0
        foreach name $names {
            set name [string range $name 4 end]
            if {$name in {VDD VSS}} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq ""} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL" || $net eq ""} { error "the router's report names net $name, which is not in the design" }
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} {
                odb::dbWire_destroy $wire
                incr nets
            }
        }
        global_route -end_incremental
        puts "reroute round $round: $violations violations, wires of $nets nets taken up"
        detailed_route -output_drc $report -verbose 1
    }
    return [count_violations $report]
}
