set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# libraries
# RVT comes first, so its units and the port driver's view set the scale; every flavour is at SS, 0.63 V, 100 C
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates only come in by hand or by the scan step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a choice whose select is still unknown after reset gives what its arms agree on, as the RTL does, so that a
# four-state simulation of the netlist shows no unknown output that the RTL lacks
set_design_rules -needed_arms

# sources
set options {}
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
if {[info exists ::env(PARAMETERS)]} {
    foreach parameter $::env(PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl -top $design {*}$options {*}$::env(RTL)
link_design

# the root clock gates are instantiated by hand and one of them may be enabled for good, so each is pinned
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high -stages $out/stages
write_netlist $out/$design.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

# threshold flavour share
set total 0
set fast 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    if {[string match *_SL $master]} { incr fast }
}
set share [expr {$total ? 100.0 * $fast / $total : 0.0}]
puts [format "slvt share %.1f%% of %d cells" $share $total]
if {$share > $::env(SLVT_LIMIT)} {
    puts "ERROR: slvt share [format %.1f $share]% is over $::env(SLVT_LIMIT)%"
    exit 1
}
