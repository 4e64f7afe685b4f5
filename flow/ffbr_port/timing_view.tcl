source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set view $::env(VIEW)
write_timing_model -library_name ffbr_port_$view -cell_name ffbr_port $::env(BUILD_DIR)/ffbr_port_$view.lib
