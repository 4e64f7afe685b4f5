source flow/common/libraries.tcl
read_liberty $::env(PORT_LIB)
read_db $::env(BUILD_DIR)/place.odb
read_sdc constraints/ffbr_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/clock_source.tcl

# the top's own eight chains take scan_in[103:96] and scan_out[103:96] on the west edge; the others pass straight
# to the partitions
set scan_ports {96 97 98 99 100 101 102 103}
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
