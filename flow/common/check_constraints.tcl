source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/pdn.odb

# a query that finds nothing is an error here, not a warning, so that no constraint silently drops out
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_as_written
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_written {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)

# no endpoint or register may be left untimed
set report $::env(BUILD_DIR)/reports/check_setup_[file rootname [file tail $::env(SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "$::env(SDC) leaves endpoints or registers untimed, or the netlist has a loop (see $report)"
}
puts "$::env(SDC): every name matches and every endpoint and register is timed"
