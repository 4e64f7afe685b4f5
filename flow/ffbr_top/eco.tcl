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

# the nets from an input pin through its port buffer to the first gate
proc strobe_input_nets {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set names [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match input* [$inst getName]]} { continue }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend names [[$out getNet] getName] }
        }
    }
    if {[llength $names] != 2} { error "strobe_input_nets: expected the pin's net and its port buffer's net, found $names" }
    return $names
}
layout_hook top_route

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
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -case_ports -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
source flow/common/recover_power.tcl
# frame_strobe's budget counts from the mean clock arrival over all of the block's registers, which flat timing
# puts about 40 ps after the mean over the top's own registers that this session sees. The pin's path therefore has
# that much more hold in the block than here and that much less setup. Its hold is +40 ps at FF on the routed
# stage's extracted wires, yet the estimate on global routes drew a hold buffer onto the pin's net, which left flat
# setup at -2.2 ps; the nets from the pin to its first gate stay out of the hold repair. Flat timing judges the
# path's hold at every corner in both modes.
set strobe_nets [strobe_input_nets frame_strobe]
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
