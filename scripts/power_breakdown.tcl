source flow/common/libraries.tcl
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(SPEF) eq ""} {
    error "no parasitics given, while the breakdown must match the idle ratio's workload figure"
}
read_spef $::env(SPEF)

# activity
# the pin file that the idle ratio's power session wrote, so that every pin takes the activity of that run
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation > $::env(OUT).annotation.rpt
report_power -digits 6 > $::env(OUT).power.rpt

set scene [sta::cmd_scene]
set dump [open $::env(OUT).dump w]
puts $dump "level $::env(DESIGN) corner $::env(CORNER)"
puts $dump "netlist $::env(NETLIST)"
puts $dump "activity $::env(ACTIVITY)"

proc net_name {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return -
    }
    return [get_full_name $net]
}

proc clock_names {pin} {
    set names {}
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        return -
    }
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {$names eq ""} {
        return -
    }
    return [join [lsort -unique $names] ,]
}

# clocks and ports
foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts $dump [format "clock %s %.6f %s" [get_name $clock] [get_property $clock period] \
        [expr {$sources eq "" ? "-" : [join $sources ,]}]]
}
foreach port [get_ports *] {
    puts $dump "port [get_full_name $port] [get_property $port direction] [net_name $port]"
}

# instances
# one line a cell with its power at the corner and what the timer knows of it, then one line a pin with its net and
# whether a clock passes it
set registers {}
set count 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set library [get_lib_cells -quiet -of_objects $cell]
    if {$master in $::env(BLOCKS)} {
        set kind block
        set file [expr {$library eq "" ? "-" : [get_property $library filename]}]
    } elseif {$library eq ""} {
        set kind nolib
        set file -
    } else {
        set kind [expr {[get_property $library is_clock_gate] ? "clock_gate" : \
            [get_property $library is_sequential] ? "sequential" : \
            [get_property $library is_buffer] ? "buffer" : \
            [get_property $library is_inverter] ? "inverter" : "logic"}]
        set file [get_property $library filename]
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $dump [format "cell %s %s %s %.6e %.6e %.6e %.6e %s" $name $master $kind $internal $switching $leakage \
        $total $file]
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        set flags [expr {[get_property $pin is_clock] ? "clock" : "data"}]
        if {$direction eq "input" && [get_property $pin is_register_clock]} {
            set flags register_clock
        }
        puts $dump "pin [get_property $pin name] $direction $flags [clock_names $pin] [net_name $pin]"
    }
    if {$kind eq "sequential"} {
        lappend registers $cell
    }
    incr count
}

# register clock pins
# with every pin of the registers but the clock pin held still, the registers' internal power is that of their clock
# pins alone
set still {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            lappend still $pin
        }
    }
}
set_power_activity -pins $still -activity 0 -duty 0
foreach cell $registers {
    lassign [sta::instance_power $cell $scene] internal
    puts $dump [format "clock_pin %s %.6e" [get_full_name $cell] $internal]
}

puts $dump [format "end %d cells %d registers" $count [llength $registers]]
close $dump
puts "breakdown: $count cells, [llength $registers] registers in $::env(OUT).dump"
