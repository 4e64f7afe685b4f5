# netlist patch of release 1.1 on the release 1.0 top: frame strobe supervision and the strobe held behind the
# switch's gate. apply_status_patch changes the loaded block and returns a dict with the new cells, the new flops
# and, for each flop, an existing register of its clock branch. New flops are left without CLK, SE and SI.

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

proc eco_instance {name} {
    set instance [[eco_block] findInst $name]
    if {$instance == "NULL"} {
        error "eco: no instance $name"
    }
    return $instance
}

# a register by its RTL name, whatever suffix synthesis gave it
proc eco_register {name} {
    set found {}
    foreach instance [[eco_block] getInsts] {
        set full [string map {\\ {}} [$instance getName]]
        if {[string first "$name\$" $full] == 0 && [[$instance getMaster] isSequential]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc eco_pin_net {instance pin} {
    set iterm [$instance findITerm $pin]
    if {$iterm == "NULL"} {
        error "eco: [$instance getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
        error "eco: [$instance getName]/$pin is not connected"
    }
    return $net
}

proc eco_net {name} {
    set net [[eco_block] findNet $name]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [eco_block] $name]
        lappend ::eco_new_nets $name
    }
    return $net
}

proc eco_connect {instance pin net_name} {
    set iterm [$instance findITerm $pin]
    if {$iterm == "NULL"} {
        error "eco: [$instance getName] has no pin $pin"
    }
    if {[$iterm getNet] != "NULL"} {
        lappend ::eco_changed_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
    lappend ::eco_changed_nets $net_name
}

proc eco_distance {instance} {
    lassign [$instance getLocation] x y
    lassign $::eco_anchor anchor_x anchor_y
    return [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
}

# a net and every copy of it behind plain buffers
proc eco_copies {net} {
    set copies [list $net]
    set index 0
    while {$index < [llength $copies]} {
        set current [lindex $copies $index]
        incr index
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {![string match BUFx* [[$instance getMaster] getName]]} {
                continue
            }
            set output [$instance findITerm Y]
            if {[$output getNet] != "NULL"} {
                lappend copies [$output getNet]
            }
        }
    }
    return $copies
}

# of equal nets, the one whose driver lies nearest the new logic
proc eco_nearest {nets} {
    set best {}
    set best_distance {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            set distance 1e12
        } else {
            set distance [eco_distance [$driver getInst]]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [$best getName]
}

proc eco_leaf {register pin} {
    return [eco_nearest [eco_copies [eco_pin_net [eco_instance $register] $pin]]]
}

proc eco_port {name} {
    set bterm [[eco_block] findBTerm $name]
    if {$bterm == "NULL"} {
        error "eco: no port $name"
    }
    return [eco_nearest [eco_copies [$bterm getNet]]]
}

proc eco_equal {names} {
    set nets {}
    foreach name $names {
        set net [[eco_block] findNet $name]
        if {$net == "NULL"} {
            error "eco: no net $name"
        }
        lappend nets $net
    }
    return [eco_nearest $nets]
}

proc eco_gate {name master args} {
    set instance [odb::dbInst_create [eco_block] [eco_master $master] $name]
    lappend ::eco_new_cells $name
    foreach {pin net_name} $args {
        eco_connect $instance $pin $net_name
    }
    return $instance
}

proc eco_flop {name master args} {
    eco_gate $name $master {*}$args
    lappend ::eco_new_flops $name
}

# the and of literals, each a net and the level at which it counts
proc eco_and {name literals} {
    set inputs {}
    set count 0
    foreach {net level} $literals {
        if {$level} {
            lappend inputs $net
        } else {
            eco_gate ${name}_not_$count INVx1_ASAP7_75t_R A $net Y ${name}_not_${count}_net
            lappend inputs ${name}_not_${count}_net
        }
        incr count
    }
    set level 0
    while {[llength $inputs] > 1} {
        set next {}
        for {set index 0} {$index < [llength $inputs]} {incr index 4} {
            set group [lrange $inputs $index [expr {$index + 3}]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0]; continue }
                2 { set master AND2x2_ASAP7_75t_R; set pins {A B} }
                3 { set master AND3x1_ASAP7_75t_R; set pins {A B C} }
                4 { set master AND4x1_ASAP7_75t_R; set pins {A B C D} }
            }
            set gate ${name}_and_${level}_[expr {$index / 4}]
            set connections {}
            foreach pin $pins input $group {
                lappend connections $pin $input
            }
            eco_gate $gate $master {*}$connections Y ${gate}_net
            lappend next ${gate}_net
        }
        set inputs $next
        incr level
    }
    return [lindex $inputs 0]
}

# the gate that decodes a push into the ring queue: the one load of the ring data bit whose output reaches the
# queue's write select within a few gates
proc eco_push_gate {bit_nets} {
    set found {}
    foreach net $bit_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {[string match BUFx* [[$instance getMaster] getName]] || [[$instance getMaster] isSequential]} {
                continue
            }
            set frontier [list $instance]
            for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
                set next {}
                foreach gate $frontier {
                    foreach output [$gate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
                            continue
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {![$load isInputSignal]} {
                                continue
                            }
                            set target [$load getInst]
                            if {[string first "u_top_ctrl.u_cfg_queue.write_select\$" [$target getName]] == 0 &&
                                [[$load getMTerm] getName] eq "D"} {
                                lappend found [list $instance [[$iterm getMTerm] getName]]
                            } elseif {![[$target getMaster] isSequential]} {
                                lappend next $target
                            }
                        }
                    }
                }
                set frontier $next
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "eco: [llength $found] push decode gates found"
    }
    return [lindex $found 0]
}

proc apply_status_patch {cones} {
    set ::eco_new_cells {}
    set ::eco_new_flops {}
    set ::eco_new_nets {}
    set ::eco_changed_nets {}

    set anchor_x 0
    set anchor_y 0
    set count 0
    foreach instance [[eco_block] getInsts] {
        if {[string match u_top_ctrl.* [$instance getName]] && [[$instance getMaster] isSequential]} {
            lassign [$instance getLocation] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr count
        }
    }
    set ::eco_anchor [list [expr {$anchor_x / $count}] [expr {$anchor_y / $count}]]

    # switch gate
    # the gate stays open until a sampled strobe has been taken and its launch has reached the columns, and a
    # strobe is sampled only while the switch is open for other reasons, so that no strobe or launch waits behind
    # a closed gate
    set gate [eco_instance u_band_switch.u_switch_gate.u_icg]
    set busy [[eco_pin_net $gate ENA] getName]
    set strobe [eco_register u_band_switch.u_tracker.strobe]
    set sampled [[eco_pin_net $strobe D] getName]
    set pipeline {}
    foreach register {u_band_switch.u_tracker.strobe u_band_switch.u_tracker.launch u_band_switch.column_launch[0]
        u_band_switch.column_launch[1] u_band_switch.column_launch[2] u_band_switch.column_launch[3]} {
        lappend pipeline [[eco_pin_net [eco_register $register] QN] getName] 1
    }
    set pipeline_empty [eco_and eco_pipeline_empty $pipeline]
    eco_gate eco_pipeline_busy INVx1_ASAP7_75t_R A $pipeline_empty Y eco_pipeline_busy_net
    eco_gate eco_switch_open OR2x2_ASAP7_75t_R A $busy B eco_pipeline_busy_net Y eco_switch_open_net
    eco_connect $gate ENA eco_switch_open_net
    eco_gate eco_strobe_sample AND2x2_ASAP7_75t_R A $sampled B $busy Y eco_strobe_sample_net
    eco_connect $strobe D eco_strobe_sample_net

    # supervision counter, sticky bits and their synchronizer bits, copied from the patched RTL's synthesis
    source $cones

    # a clear of bit 5 or 6 enters the ring queue as a clear of bit 1 does
    set bit_1 [eco_copies [[[eco_block] findBTerm {ring_in_data[1]}] getNet]]
    lassign [eco_push_gate $bit_1] push pin
    set data_bit [[eco_pin_net $push $pin] getName]
    eco_gate eco_clear_bits OR3x1_ASAP7_75t_R A $data_bit B [eco_port {ring_in_data[5]}] \
        C [eco_port {ring_in_data[6]}] Y eco_clear_bits_net
    eco_connect $push $pin eco_clear_bits_net

    # STATUS reads return the synchronized bits 5 and 6
    set test_mode_low [eco_and eco_test_low [list [eco_port test_mode] 0]]
    eco_gate eco_ring_released NAND2x1_ASAP7_75t_R A [eco_leaf [[eco_register u_ring_reset_sync.stage_2] getName] QN] \
        B $test_mode_low Y eco_ring_released_net
    set literals [list [eco_port ring_in_valid] 1 eco_ring_released_net 1]
    foreach register {data_phase serve} {
        lappend literals [eco_leaf [[eco_register u_top_ctrl.u_ring_hop.$register] getName] QN] 0
    }
    lappend literals [eco_leaf [[eco_register u_top_ctrl.u_ring_hop.access_write] getName] QN] 1
    foreach bit {7 6 5 4 3 2 1 0} value {1 1 1 1 0 0 0 1} {
        set register [eco_register "u_top_ctrl.u_ring_hop.access_address\[$bit\]"]
        lappend literals [eco_leaf [$register getName] QN] [expr {!$value}]
    }
    set status_read [eco_and eco_status_read $literals]
    foreach bit {5 6} copy {12 13} {
        set output [eco_register "u_top_ctrl.u_ring_hop.out_data\[$bit\]"]
        set held [eco_register "u_top_ctrl.u_status_sync.q\[$copy\]"]
        eco_gate eco_status_bit_$bit INVx1_ASAP7_75t_R A [[eco_pin_net $held QN] getName] Y eco_status_bit_${bit}_net
        eco_gate eco_read_bit_$bit AO21x1_ASAP7_75t_R A1 $status_read A2 eco_status_bit_${bit}_net \
            B [[eco_pin_net $output D] getName] Y eco_read_bit_${bit}_net
        eco_connect $output D eco_read_bit_${bit}_net
    }

    # clock branch of each new flop
    set references {}
    foreach flop $::eco_new_flops {
        if {[string match u_top_ctrl.u_status_sync.* $flop]} {
            dict set references $flop [[eco_register {u_top_ctrl.u_status_sync.stage_1[11]}] getName]
        } else {
            dict set references $flop [[eco_register u_top_ctrl.swap_armed] getName]
        }
    }

    puts "eco: [llength $::eco_new_cells] cells, [llength $::eco_new_flops] of them flops,\
        [llength [lsort -unique $::eco_changed_nets]] nets changed"
    return [dict create cells $::eco_new_cells flops $::eco_new_flops references $references \
        nets [lsort -unique $::eco_changed_nets]]
}
