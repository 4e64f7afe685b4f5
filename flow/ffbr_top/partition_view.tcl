source flow/common/libraries.tcl
read_db $::env(PORT_DIR)/route.odb

# the arcs of a routed partition count from its clock pins, so the clocks are propagated through its trees and
# the port budgets follow the trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

report_clock_latency -clock core_clk -digits 1

set view $::env(VIEW)
write_timing_model -library_name ffbr_port_$view -cell_name ffbr_port $::env(VIEW_DIR)/ffbr_port_$view.lib
