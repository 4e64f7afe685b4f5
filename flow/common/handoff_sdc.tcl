source flow/common/corners.tcl
if {[info exists ::env(PORT_LIB)]} {
    read_liberty -corner slow $::env(PORT_LIB)
    read_liberty -corner fast $::env(PORT_FAST_LIB)
}
read_db $::env(DB)
read_spef $::env(SPEF)

# the port budgets are set against the mean arrival of the routed clock trees, and write_sdc gives them as
# numbers against the register chosen as reference, so the file stands without the source of its helpers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)

# units
# write_sdc gives every figure in the session's units and doesn't say so, so the file opens with them
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} {
    error "the session's units are not ps and fF: $units"
}
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
set file [open $::env(OUTPUT) w]
puts -nonewline $file "set_units -time ps -capacitance fF\n$text"
close $file
