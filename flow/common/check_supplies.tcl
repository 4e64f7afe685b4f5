# every supply pin must be on the supply of its kind, or the grid check below cannot see it
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on their supply, such as [lrange $open 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS
