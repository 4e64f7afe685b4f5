source flow/common/clock_source.tcl

# the chains are traced again from the scan ports, through any buffers that repair put on them, and not from the
# order in which they were built
set block [ord::get_db_block]
set limit 700
set faults {}

proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
            lappend found [list block $iterm]
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV)} $master] || ([string match AND2* $master] && $pin eq "A")} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set seen {}
set summary {}
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
}
foreach chain [lsort -integer $chains] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set flops 0
    set domains {}
    set last ""
    set latch_clock ""
    while 1 {
        set next [chain_loads $net]
        if {[llength $next] != 1} {
            lappend faults "chain $chain: [llength $next] chain elements follow net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $item" }
            if {$last ne "" && [regexp {\.u_[a-z_]*sync\.stage_1} [$last getName]]} {
                lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
            }
            break
        }
        # a partition's chain is checked with the partition, so the trace goes on from its scan output
        if {$kind eq "block"} {
            set inst [$item getInst]
            set output [string map {scan_in scan_out} [[$item getMTerm] getName]]
            set net [[$inst findITerm $output] getNet]
            lappend domains "[$inst getName] $output"
            set last ""
            continue
        }
        if {$kind eq "latch"} {
            set latch_clock [clock_source [[$item findITerm CLK] getNet]]
            if {$last eq "" || $latch_clock ne [lindex $domains end]} {
                lappend faults "chain $chain: lockup latch [$item getName] is not clocked by the domain before it"
            }
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {[dict exists $seen [$item getName]]} {
            lappend faults "chain $chain: [$item getName] is met twice"
            break
        }
        dict set seen [$item getName] $chain
        set domain [clock_source [[$item findITerm CLK] getNet]]
        if {[llength $domains] > 0 && $domain ne [lindex $domains end]} {
            if {$latch_clock eq ""} {
                lappend faults "chain $chain passes from [lindex $domains end] to $domain without a lockup latch"
            }
        }
        if {[llength $domains] == 0 || $domain ne [lindex $domains end]} { lappend domains $domain }
        set latch_clock ""
        set last $item
        incr flops
        set net [[$item findITerm QN] getNet]
    }
    if {$flops > $limit} { lappend faults "chain $chain holds $flops flops, over $limit" }
    lappend summary "chain $chain: $flops flops, [join $domains { > }]"
}

# every scan flop on one chain, with its enable on scan_en
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![dict exists $seen [$inst getName]]} {
        lappend faults "[$inst getName] is on no chain"
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne $scan_enable} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            lappend faults "[$inst getName]/SE is not driven from scan_en"
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}

if {[llength $summary] == 0} { lappend faults "no scan_in port" }
foreach line $summary { puts $line }
if {[llength $faults] > 0} {
    error "scan chains: [llength $faults] faults, such as:\n[join [lrange $faults 0 9] \n]"
}
puts "scan chains: [llength $summary] chains, [dict size $seen] flops, every one on a chain"
