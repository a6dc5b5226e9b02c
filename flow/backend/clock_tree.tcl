# Clock network tracing on the database

proc clock_is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}

proc clock_is_gate {inst} {
    regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} [[$inst getMaster] getName]
}

# Every net from the clock ports down to the sinks, through repeaters and
# clock gates.
proc clock_network_nets {block ports} {
    set found {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port is missing or unconnected"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set next NULL
            if {[clock_is_repeater $inst] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            } elseif {[clock_is_gate $inst] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            }
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    dict values $found
}

# A repeater or clock gate that drives something, unlike the tree builder's
# dummy loads.
proc clock_drives_on {iterm} {
    if {![$iterm isInputSignal]} { return 0 }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[clock_is_repeater $inst] && $pin eq "A"} {
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend outputs $output }
        }
    } elseif {[clock_is_gate $inst] && $pin eq "CLK"} {
        set outputs [list [$inst findITerm GCLK]]
    } else {
        return 0
    }
    foreach output $outputs {
        if {[$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { return 1 }
        }
    }
    return 0
}

# A trunk net drives at least one working repeater or clock gate of the
# tree, so it is above the leaves even where a register hangs on it too.
proc clock_trunk_nets {block ports} {
    set trunks {}
    foreach net [clock_network_nets $block $ports] {
        foreach iterm [$net getITerms] {
            if {[clock_drives_on $iterm]} {
                lappend trunks $net
                break
            }
        }
    }
    return $trunks
}
