source flow/ffbr_port/settings.tcl
source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/pdn.odb
read_sdc constraints/ffbr_port_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global placement
global_placement -timing_driven -density $placement_density

# port buffers
# each input that reaches logic gets a buffer of its own at its pin, where synthesis gave it none. Repair is kept off
# every buffer on an input, since after the clock tree it took some out and left the ports on gates.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers: $port_buffers"

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect
source flow/common/check_supplies.tcl

# timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 50 -digits 1 > $reports/place_setup_ends.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/place_limits.rpt

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v
