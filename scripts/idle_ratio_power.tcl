source flow/common/libraries.tcl
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
} else {
    puts "parasitics: none, pin capacitance only"
}

# net activity
# the simulator writes one record a net of the scope and none for the pins of kit cells, while read_saif takes only
# pins, so every net's record is copied onto the pins that it connects
set scope [split $::env(SCOPE) /]
set saif [open $::env(ACTIVITY)]
set path {}
set in_nets 0
set duration ""
set timescale ""
set records [dict create]
set line_number 0
while {[gets $saif line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$in_nets && [regexp {^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG|TB) \d+\))+)\)$} $line -> name fields]} {
        if {$path eq $scope} {
            regsub -all {\\(.)} $name {\1} name
            dict set records $name $fields
        }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        regsub -all {\\(.)} $name {\1} name
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+ ?[munpf]?s)\)$} $line -> timescale]} {
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    } elseif {$line ne ""} {
        close $saif
        error "$::env(ACTIVITY) line $line_number not read: $line"
    }
}
close $saif
if {$duration eq "" || $duration == 0 || $timescale eq ""} {
    error "$::env(ACTIVITY) gives no duration or time scale"
}
if {[dict size $records] == 0} {
    error "$::env(ACTIVITY) has no net under $::env(SCOPE)"
}
set unknown 0
dict for {name fields} $records {
    if {[regexp {\(TX (\d+)\)} $fields -> time] && $time == $duration} {
        incr unknown
    }
}
puts "activity: [dict size $records] nets under $::env(SCOPE), $duration x $timescale, $unknown unknown throughout"

# running clocks
# every clock pin of the level must toggle at its rate over the whole window, within 1%
regexp {^(\d+) ?([munpf]?s)$} $timescale -> scale unit
set window_ns [expr {$duration * $scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
foreach {clock period_ns} $::env(CLOCKS) {
    if {![dict exists $records $clock]} {
        error "$::env(ACTIVITY) has no record of the clock pin $clock"
    }
    regexp {\(TC (\d+)\)} [dict get $records $clock] -> toggles
    set expected [expr {2.0 * $window_ns / $period_ns}]
    puts [format "clock %s: %d toggles in %.0f ns, %.0f at %s ns" $clock $toggles $window_ns $expected $period_ns]
    if {abs($toggles - $expected) > 0.01 * $expected} {
        error "the clock pin $clock did not run at its period of $period_ns ns"
    }
}

proc saif_name {name} {
    regsub -all {([^A-Za-z0-9_])} $name {\\\1}
}

set ports {}
set cells [dict create]
set matched 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    regsub -all {\\(.)} $name {\1} name
    if {![dict exists $records $name]} {
        continue
    }
    incr matched
    set fields [dict get $records $name]
    foreach port [get_ports -quiet -of_objects $net] {
        lappend ports "([saif_name [get_full_name $port]]$fields)"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        dict lappend cells $cell "([saif_name [get_property $pin name]]$fields)"
    }
}
puts "activity: $matched of [llength [get_nets *]] nets of the netlist found in the file"

set pin_saif [open $::env(OUT).pins.saif w]
puts $pin_saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $pin_saif "(TIMESCALE $timescale)\n(DURATION $duration)"
foreach level $scope {
    puts $pin_saif "(INSTANCE [saif_name $level]"
}
puts $pin_saif "(NET\n[join $ports \n]\n)"
dict for {cell pins} $cells {
    puts $pin_saif "(INSTANCE [saif_name $cell]\n(NET\n[join $pins \n]\n)\n)"
}
puts $pin_saif "[string repeat ")\n" [llength $scope]])"
close $pin_saif
read_saif -scope $::env(SCOPE) $::env(OUT).pins.saif

# reports
report_activity_annotation > $::env(OUT).annotation.rpt
report_power -digits 6 > $::env(OUT).power.rpt

# blocks
# memories and partitions are left out of the standard-cell figure, and any other cell that is not the kit's stops
# the run
set blocks {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {$name in $::env(BLOCKS)} {
        lappend blocks $cell
    } elseif {![string match *_ASAP7_75t_* $name]} {
        error "[get_full_name $cell] is a $name, neither a kit cell nor one of $::env(BLOCKS)"
    }
}
puts "blocks: [llength $blocks] instances of $::env(BLOCKS)"
if {[llength $blocks] == 0} {
    error "no instance of $::env(BLOCKS) in $::env(NETLIST)"
}
report_power -instances $blocks -digits 6 > $::env(OUT).blocks.rpt
