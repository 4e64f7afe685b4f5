# the clock port behind a clock net, traced back through buffers and root gates
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} { error "clock net [$net getName] is driven by [$driver getName], neither a buffer nor a gate" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
