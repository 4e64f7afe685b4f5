# tool hooks
# settings that belong to one layout tool alone live in its own folder of hooks, one file a stage, which the
# tool's make include names in LAYOUT_HOOKS; with another tool the stage runs without them
proc layout_hook {stage} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set file [file join $::env(LAYOUT_HOOKS) $stage.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
