source flow/common/libraries.tcl
read_liberty $::env(PORT_VIEW_LIB)
read_db $::env(DB)

# the partitions' arcs count from their clock pins, so the top's clocks are propagated through its trees into them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_clock_latency -clock core_clk -digits 1

set view $::env(VIEW)
write_timing_model -library_name ffbr_top_$view -cell_name ffbr_top $::env(HANDOFF_DIR)/ffbr_top_$view.lib
