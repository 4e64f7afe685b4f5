source flow/ffbr_port/settings.tcl
source flow/common/corners.tcl
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/ffbr_port_func.sdc
set_propagated_clock [all_clocks]
add_shift_mode constraints/ffbr_port_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(BUILD_DIR)/reports

# global route
# without -allow_congestion an overflow stops the run here, with the congestion report written for the cause
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "global route: no overflow"

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_with $hold_cells 10
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "router violations: $violations"

# power recovery
# hold is repaired again only where the recovery left an end below the margin, since each repair also pads ends
# that meet it narrowly
global_route -start_incremental
estimate_parasitics -global_routing
write_verilog $::env(BUILD_DIR)/recover_before.v
source flow/common/recover_power.tcl
if {[sta::worst_slack -min] < 10} {
    repair_hold_with $hold_cells 10
}

# test enable trees
# both modes hold test_mode and scan_en by case analysis, so no repair sees the slew on their nets, and the clock
# gates' SE pins were left behind weak buffers. With the case analysis lifted for one repair, those nets count too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental
check_placement -verbose
source flow/common/reroute.tcl
detailed_route -output_drc $reports/recover_drc.rpt -verbose 1
set violations [reroute_violations $reports/recover_drc.rpt 3]
puts "router violations after recovery: $violations"

# fill
# plain fillers of every flavour, each for its own implant; decap cells placed after routing can break spacing to
# the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
source flow/common/check_supplies.tcl

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def
write_verilog $::env(BUILD_DIR)/route.v

# timing on extracted wires
# written after the database, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_latency -clock core_clk -scenes slow -digits 1 > $reports/route_latency.rpt
report_clock_latency -clock core_clk -scenes fast -digits 1 >> $reports/route_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/route_limits.rpt
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/route_limits_test_enable.rpt
set_case_analysis 0 [get_ports {test_mode scan_en}]
