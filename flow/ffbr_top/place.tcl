source flow/common/libraries.tcl
read_liberty $::env(PORT_LIB)
read_db $::env(BUILD_DIR)/pdn.odb
read_sdc constraints/ffbr_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# global placement
global_placement -timing_driven -density 0.6

# port buffers
# each port that meets logic or a partition gets a buffer of its own, and repair is kept off them. The buffers of
# the rx and tx ports land in the strip of rows beside their pins on the outer edge.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers: $port_buffers"

# design rules
estimate_parasitics -placement
repair_design

# long wires
# the core reset runs from the west edge to every partition, and the repair for slew alone left it 195 ps over its
# bound as a chain of small buffers, so a repair for setup sizes and spaces them for delay
repair_timing -setup

# legal placement
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect
source flow/common/check_supplies.tcl

# reports
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 50 -sort_by_slack -digits 1 > $reports/place_ends.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
set port_buffer_stage place
source flow/ffbr_top/port_buffer_report.tcl

# where the switch's parts landed
set parts [list strobe_register {u_tracker\.strobe\$} tracker {u_tracker\.} ring_hop {^u_top_ctrl\.u_ring_hop\.} \
    map_bank_0 {g_bank\\?\[0} map_bank_1 {g_bank\\?\[1} north_bus {g_bus\\?\[0} south_bus {g_bus\\?\[1}]
foreach output {0 1 2 3 4 5 6 7} {
    lappend parts read_section_$output [format {g_output\\?\[%d\\?\]\.u_read\.} $output]
}
set positions [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set box [$inst getBBox]
    foreach {part pattern} $parts {
        if {[regexp $pattern [$inst getName]]} {
            dict lappend positions $part [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
}
set report [open $reports/place_parts.rpt w]
puts $report "standard cells $cells"
foreach {part pattern} $parts {
    if {![dict exists $positions $part]} {
        puts $report [format "%-18s not found" $part]
        continue
    }
    set xs [dict get $positions $part]
    puts $report [format "%-18s %5d cells, x %6.1f to %6.1f, mean %6.1f um" $part [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
close $report

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v
