# Clock balancing by delay at the slow corner
# The tree builder leaves a gated branch later than a free one by the depth
# of the tree below its gate (0.5 ns under a small gate, up to 2 ns under the
# predictor's stage gates). Every branch is brought to the latest sink's
# arrival by chains of small clock buffers at the input of the highest
# repeater or gate that serves it, so each chain delays only what needs it.
source $::env(PQR_ROOT)/flow/backend/clock_tree.tcl

# Tree of drivers: each clock net's driver, the repeaters and gates that it
# drives, and the register and macro clock pins on it.
proc balance_tree {ports} {
    set block [ord::get_db_block]
    set children {}
    set sinks {}
    set roots {}
    set queue {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        lappend roots "port:$port"
        lappend queue [list "port:$port" $net]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item node net
        dict set children $node {}
        dict set sinks $node {}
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
            if {$next ne "NULL"} {
                dict lappend children $node [$inst getName]
                lappend queue [list [$inst getName] $next]
            } elseif {![clock_is_repeater $inst] && ![clock_is_gate $inst]
                      && ![string match *bufinv* [[$inst getMaster] getName]]} {
                dict lappend sinks $node "[$inst getName]/$pin"
            }
        }
    }
    list $roots $children $sinks
}

proc balance_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "clock_balance: no clock arrival at $pin_name" }
    expr {1e9 * [$path arrival]}
}

# What the latest sink below a node still lacks
proc balance_need {node target} {
    set least 1e9
    foreach sink [dict get $::balance_sinks $node] {
        set least [expr {min($least, $target - [balance_arrival [string map {\\ {}} $sink]])}]
    }
    dict set ::balance_direct $node $least
    foreach child [dict get $::balance_children $node] {
        set least [expr {min($least, [balance_need $child $target])}]
    }
    dict set ::balance_needs $node $least
    return $least
}

# Pad each node by what the latest sink below it still lacks, less what its
# parent already gives. A node that is not the last on its path rounds down,
# so the stages below make up the rest. A dummy load has no sink below it.
proc balance_pass {ports target stage leaf_round} {
    sta::worst_slack_cmd max
    lassign [balance_tree $ports] roots ::balance_children ::balance_sinks
    set ::balance_needs {}
    set ::balance_direct {}
    foreach root $roots { balance_need $root $target }

    set inserted 0
    set queue [lmap root $roots {list $root 0.0}]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item node given
        set need [dict get $::balance_needs $node]
        if {$need > 1e8} continue
        set delta [expr {$need - $given}]
        set is_leaf [expr {![llength [dict get $::balance_children $node]]}]
        set count [expr {$is_leaf && $leaf_round ? int(round($delta / $stage)) : int(floor($delta / $stage))}]
        set count [expr {max(0, $count)}]
        if {$count > 0} {
            balance_insert $node $count
            incr inserted $count
        }
        set now [expr {$given + $count * $stage}]
        foreach child [dict get $::balance_children $node] { lappend queue [list $child $now] }

        # Registers on a net that also feeds repeaters or gates take a
        # chain of their own.
        set direct [dict get $::balance_direct $node]
        if {!$is_leaf && $direct < 1e8 && ![string match port:* $node]} {
            set delta [expr {$direct - $now}]
            set count [expr {$leaf_round ? int(round($delta / $stage)) : int(floor($delta / $stage))}]
            if {$count > 0} {
                balance_insert_sinks $node [dict get $::balance_sinks $node] $count
                incr inserted $count
            }
        }
    }
    return $inserted
}

# Delay of one pad stage, the median of the pads already in
proc balance_stage {} {
    sta::worst_slack_cmd max
    set delays [lsort -real [lmap pad $::balance_pads {expr {[balance_arrival $pad/X] - [balance_arrival $pad/A]}}]]
    if {![llength $delays]} { error "clock_balance: no pad stage to measure" }
    lindex $delays [expr {[llength $delays] / 2}]
}

proc balance_insert {node count} {
    set block [ord::get_db_block]
    if {[string match port:* $node]} {
        set net [[$block findBTerm [string range $node 5 end]] getNet]
        set first [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        balance_chain $net {} [[$first getInst] getLocation] $count $::env(PQR_CLOCK_PAD_CELL)
    } else {
        set inst [$block findInst $node]
        set input [expr {[clock_is_gate $inst] ? "CLK" : "A"}]
        balance_chain [[$inst findITerm $input] getNet] [get_pins [string map {\\ {}} $node]/$input] \
            [$inst getLocation] $count $::env(PQR_CLOCK_PAD_CELL)
    }
}

# The stage next to the registers drives them and their wire, so it is a
# leaf-sized buffer at their centre.
proc balance_insert_sinks {node sinks count} {
    set block [ord::get_db_block]
    set inst [$block findInst $node]
    set output [expr {[clock_is_gate $inst] ? "GCLK" : [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]}]
    set pins [get_pins [lmap sink $sinks {string map {\\ {}} $sink}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    balance_chain [[$inst findITerm $output] getNet] $pins $centre $count $::env(PQR_CLOCK_LEAF_CELL)
}

# A chain of count pad buffers ahead of the given loads of a net, or of all
# its loads
proc balance_chain {net pins where count first_cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double([lindex $where 0]) / $units}] [expr {double([lindex $where 1]) / $units}]]
    set cell $first_cell
    for {set index 0} {$index < $count} {incr index} {
        set name "clock_pad_$::balance_count"
        incr ::balance_count
        if {[llength $pins]} {
            set made [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
                -location $location -buffer_name $name -net_name ${name}_net]
        } else {
            set made [insert_buffer -buffer_cell $cell -net [$net getName] \
                -location $location -buffer_name $name -net_name ${name}_net]
        }
        set cell $::env(PQR_CLOCK_PAD_CELL)
        if {$made eq "NULL" || $made eq ""} { error "clock_balance: insert_buffer made no $name" }
        set pad [sta::sta_to_db_inst $made]
        [[$pad findITerm X] getNet] setSigType CLOCK
        lappend ::balance_pads [$pad getName]
        set pins [get_pins [string map {\\ {}} [$pad getName]]/A]
        set net [[$pad findITerm A] getNet]
    }
}

proc balance_latest {ports} {
    sta::worst_slack_cmd max
    lassign [balance_tree $ports] roots children sinks
    set latest 0.0
    set earliest 1e9
    dict for {node pins} $sinks {
        foreach sink $pins {
            set at [balance_arrival [string map {\\ {}} $sink]]
            set latest [expr {max($latest, $at)}]
            set earliest [expr {min($earliest, $at)}]
        }
    }
    list $earliest $latest
}

proc clock_balance {ports {lift 0.0}} {
    if {![info exists ::balance_count]} { set ::balance_count 0 }
    set ::balance_pads {}
    estimate_parasitics -placement
    lassign [balance_latest $ports] earliest latest
    set target [expr {$latest - $lift}]
    puts [format "clock_balance: before, late arrivals %.3f to %.3f ns at the slow corner, target %.3f ns" \
        $earliest $latest $target]

    # Rounded down with a long stage first, so nothing passes the target,
    # then twice with the stage measured on the pads already in.
    set stage $::env(PQR_CLOCK_PAD_NS)
    foreach leaf_round {0 0 1} {
        set inserted [balance_pass $ports $target $stage $leaf_round]
        estimate_parasitics -placement
        lassign [balance_latest $ports] earliest latest
        puts [format "clock_balance: %d stages of %.3f ns, late arrivals now %.3f to %.3f ns" \
            $inserted $stage $earliest $latest]
        if {[llength $::balance_pads]} { set stage [balance_stage] }
    }
    puts "clock_balance: [llength $::balance_pads] pad buffers on [join $ports {, }]"
}

# Balancing by cell swaps
# Branches that are early take a slower cell in place of a tree buffer they
# already have, so no stage and no short net is added. Only lightly loaded
# buffers are swapped, by the delay that each cell adds over a clkbuf_4 at
# a light load at ss (PQR_CLOCK_SWAP_CELLS gives cell and delay pairs).
# Three passes, each on fresh estimates, take what the last one left, and a
# swap whose output slew ends over the limit goes back.
# Load in pF: input pins at 4 fF and the half perimeter at the clock
# wire's capacitance
proc balance_load {net} {
    set xs {}
    set ys {}
    set pins 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        if {[$iterm isInputSignal]} { incr pins }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {$pins * 0.004 + $span * $::env(PQR_CLOCK_WIRE_FF_UM) * 1e-3}
}

proc balance_swap_pass {ports target cells light} {
    sta::worst_slack_cmd max
    lassign [balance_tree $ports] roots ::balance_children ::balance_sinks
    set ::balance_needs {}
    set ::balance_direct {}
    foreach root $roots { balance_need $root $target }
    set swapped 0
    set queue [lmap root $roots {list $root 0.0}]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item node given
        set need [dict get $::balance_needs $node]
        if {$need > 1e8} continue
        set missing [expr {$need - $given}]
        set inst [expr {[string match port:* $node] ? "NULL" : [[ord::get_db_block] findInst $node]}]
        if {$missing > 0.05 && $inst ne "NULL" && [clock_is_repeater $inst]
            && ![dict exists $::balance_kept [string map {\\ {}} $node]]} {
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set name [string map {\\ {}} $node]
            set load [balance_load [$output getNet]]
            set current [[$inst getMaster] getName]
            set now [expr {[dict exists $cells $current] ? [dict get $cells $current] : 0.0}]
            if {$load <= $light} {
                set best $current
                set best_delay $now
                dict for {cell delay} $cells {
                    if {$delay > $best_delay && $delay - $now <= $missing} {
                        set best $cell
                        set best_delay $delay
                    }
                }
                if {$best ne $current} {
                    dict set ::balance_swaps $name $current
                    replace_cell $name $best
                    set given [expr {$given + $best_delay - $now}]
                    incr swapped
                }
            }
        }
        foreach child [dict get $::balance_children $node] { lappend queue [list $child $given] }
    }
    return $swapped
}

# Fresh wire values after swaps. The ECO keeps its extracted parasitics
# instead, since a swap changes no wire.
proc balance_refresh {} {
    estimate_parasitics -placement
}

proc balance_swap {ports lift cells light slew_limit} {
    set ::balance_swaps {}
    set ::balance_kept {}
    balance_refresh
    lassign [balance_latest $ports] earliest latest
    set target [expr {$latest - $lift}]
    puts [format "clock_balance: swaps on %s, late arrivals %.3f to %.3f ns, target %.3f ns" \
        [join $ports {, }] $earliest $latest $target]
    foreach pass {1 2 3} {
        set swapped [balance_swap_pass $ports $target $cells $light]
        balance_refresh
        set undone 0
        dict for {name original} $::balance_swaps {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
            if {[get_property [get_pins $name/$output] slew_max] > $slew_limit} {
                replace_cell $name $original
                dict unset ::balance_swaps $name
                dict set ::balance_kept $name 1
                incr undone
            }
        }

        # A swap that took its branch past the latest register goes back too.
        if {$undone} { balance_refresh }
        sta::worst_slack_cmd max
        lassign [balance_tree $ports] roots ::balance_children ::balance_sinks
        set ::balance_needs {}
        set ::balance_direct {}
        foreach root $roots { balance_need $root $target }
        set undone_late 0
        dict for {name original} $::balance_swaps {
            # The swap list keeps names without escapes, which findInst misses
            # for bracketed instances (run r34's ECO), so STA finds those.
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} { set inst [sta::sta_to_db_inst [get_cells $name]] }
            set node [$inst getName]
            if {![dict exists $::balance_needs $node]} continue
            if {$target - [dict get $::balance_needs $node] > $latest + 0.02} {
                replace_cell $name $original
                dict unset ::balance_swaps $name
                dict set ::balance_kept $name 1
                incr undone_late
            }
        }
        set undone [expr {$undone + $undone_late}]
        if {$undone_late} { balance_refresh }
        lassign [balance_latest $ports] earliest now
        puts [format "clock_balance: swap pass %d: %d cells swapped, %d put back for slew or lateness, late arrivals now %.3f to %.3f ns" \
            $pass $swapped $undone $earliest $now]
    }
    puts "clock_balance: [dict size $::balance_swaps] tree buffers swapped on [join $ports {, }]"
}
