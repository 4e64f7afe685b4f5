source flow/common/corners.tcl
read_liberty -corner slow $::env(PORT_LIB)
read_liberty -corner fast $::env(PORT_FAST_LIB)
read_db $::env(BUILD_DIR)/cts.odb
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
layout_hook top_route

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
# hold waits for the extracted wires of the ECO stage: the global routes' estimate put the tree 20 to 40 ps later
# at the memories than extraction does, and the repair on it padded 2,700 paths that met once routed
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_clock_arrivals $reports/groute_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [reroute_violations $reports/route_drc.rpt 3]
puts "router violations: $violations"

# fill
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
report_clock_arrivals $reports/route_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_hold_shift.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_checks -path_delay min -scenes shift_fast -format slack_only -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/route_limits.rpt
