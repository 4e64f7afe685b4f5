source flow/ffbr_top/settings.tcl
source flow/common/corners.tcl
read_liberty -corner slow $::env(PORT_LIB)
read_liberty -corner fast $::env(PORT_FAST_LIB)
read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/ffbr_top_func.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/ffbr_top_shift.sdc [dict create slow ffbr_port_slow fast ffbr_port_fast]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7
set reports $::env(BUILD_DIR)/reports
source flow/ffbr_top/clock_report.tcl
source flow/common/hooks.tcl
source flow/common/reroute.tcl

# the strobe path, from the pin to its register, and the delay of each hold buffer on it at FF
proc strobe_path {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
    if {[llength $ends] != 1} { error "strobe_path: expected one path from $port, found [llength $ends]" }
    set points [get_property [lindex $ends 0] points]
    set nets {}
    set buffers {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin direction] ne "output" && $i > 0} { continue }
        set net [get_nets -of_objects $pin]
        lappend nets [get_full_name $net]
        if {$i == 0} { continue }
        set inst [get_cells -of_objects $pin]
        if {[string match hold* [get_full_name $inst]]} {
            # from the buffer's input to the next cell's input
            set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - \
                             [get_property [lindex $points [expr {$i - 1}]] arrival]}]
            lappend buffers [list [get_full_name $inst] $delay]
        }
    }
    return [list [get_full_name [get_property [lindex $points end] pin]] $nets $buffers]
}

proc strobe_slack {pin} {
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]] 0] slack]
    set shift [get_property [lindex [find_timing_paths -path_delay min -scenes shift_fast -to [get_pins $pin]] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]] 0] slack]
    return [list [expr {min($hold, $shift)}] $setup]
}

layout_hook top_route

# The earlier stages repair hold on estimated wires and can put more hold buffers on the strobe path than FF needs
# on extracted ones (hold +68.6 ps and setup -1.4 ps here on one routed layout). Flat timing reads this path's
# setup about 40 ps worse than here, so buffers are taken off at the register end while FF hold keeps 30 ps in
# both modes.
set strobe_hold_keep 30.0
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [strobe_path frame_strobe] strobe_register strobe_nets strobe_buffers
lassign [strobe_slack $strobe_register] strobe_hold strobe_setup
set strobe_removed {}
foreach buffer [lreverse $strobe_buffers] {
    lassign $buffer name delay
    if {$strobe_hold - $delay < $strobe_hold_keep} { break }
    set strobe_hold [expr {$strobe_hold - $delay}]
    lappend strobe_removed $name
}
puts [format "strobe path: hold %.1f ps, setup %.1f ps, %d hold buffers, %d to remove" \
    {*}[strobe_slack $strobe_register] [llength $strobe_buffers] [llength $strobe_removed]]

# slew and hold on extracted wires
# the test_mode and scan_enable trees are held by case analysis in both modes, which hides their slews from the
# repair, while sign-off judges them and read up to 0.337 ns against 0.32 at SS. The case analysis is lifted for
# the repair, which mends slews to 10% below the limit, since it reads the global routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_before.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_shift_before.rpt

remove_fillers
global_route -start_incremental
foreach name $strobe_removed {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "strobe path: no instance $name" }
    remove_buffers $name
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -case_ports -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
source flow/common/recover_power.tcl
# frame_strobe's budget counts from the mean clock arrival over all of the block's registers, which flat timing
# puts about 40 ps after the mean over the top's own registers that this session sees. The pin's path therefore has
# that much more hold in the block than here and that much less setup. The estimate on global routes draws hold
# buffers onto the path that extracted wires don't need, so the nets from the pin to its register stay out of the
# hold repair. Flat timing judges the path's hold at every corner in both modes.
lassign [strobe_path frame_strobe] strobe_register strobe_nets strobe_buffers
set_dont_touch [get_nets $strobe_nets]
repair_timing -hold -hold_margin 10
unset_dont_touch [get_nets $strobe_nets]
detailed_placement
global_route -end_incremental
check_placement -verbose

# detailed route of the changed nets
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [reroute_violations $reports/eco_drc.rpt 3]
puts "router violations: $violations"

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

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_arrivals $reports/eco_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco_limits.rpt
report_checks -path_delay max -corner slow -to [get_ports tx_data_*] -group_path_count 3 -digits 1 > $reports/eco_tx_outputs.rpt
puts [format "strobe path after the ECO: hold %.1f ps, setup %.1f ps" {*}[strobe_slack $strobe_register]]
