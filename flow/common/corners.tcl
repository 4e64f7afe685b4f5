set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# slow and fast corners in one session, for repair of setup and hold together; the memories have one view for both
define_corners slow fast
foreach {corner library} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${library}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${library}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${library}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${library}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${library}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

set_thread_count $::env(THREADS)

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# hold repair with delay cells
# the delay cells stay barred from every other repair, which would take them for buffers on paths that need speed.
# A delay cell adds 75 to 107 ps at SS, so the repair keeps 10 ps of setup slack in hand: on global-route estimates
# it left the partition's band inputs at 0 ps, which extraction read as -0.5 ps
proc repair_hold_with {cells margin} {
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin 10
    set_dont_use $cells
}

# shift mode
# the tester runs every clock from one source, so the crossings and the chains' hops between domains have hold checks
# in the shift mode that the functional mode cuts. Its scenes sit beside the functional ones, so that one hold repair
# sees both modes.
# At the top, blocks gives each scene the timing views of the hardened blocks.
proc add_shift_mode {sdc {blocks {}}} {
    read_sdc -mode shift $sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    foreach {scene library} {slow SS fast FF} {
        set cells [lmap cell_library [get_libs *_${library}_*] {get_name $cell_library}]
        set views [expr {[dict exists $blocks $scene] ? [dict get $blocks $scene] : {}}]
        define_scene shift_$scene -mode shift -liberty [concat $cells $::env(MACROS) $views]
    }
    set_mode func
}
