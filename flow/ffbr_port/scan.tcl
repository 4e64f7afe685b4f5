source flow/ffbr_port/settings.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc constraints/ffbr_port_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/clock_source.tcl

set scan_ports [lsort -integer [lmap bterm [get_ports scan_in*] {regsub {.*\[(\d+)\]$} [get_name $bterm] {\1}}]]
source flow/common/scan_stitch.tcl

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/scan_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/scan.odb
write_def $::env(BUILD_DIR)/scan.def
write_verilog $::env(BUILD_DIR)/scan.v
