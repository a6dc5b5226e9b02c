# Folded derates of the hand-off views, arc by arc
# Usage: PQR_ODB=design.odb PQR_SPEF=folder-of-CORNER.spef openroad -exit -no_init scripts/fold_arcs.tcl
#
# The Liberty views fold the grade set's derates into the delays through an
# SDF (flow/backend/view_fold.tcl). For each of the five views, in a session
# of its own, this check sets up the design as the view does, keeps the
# graph's delay (without derates) of every arc that the SDF carries (cell
# arcs and wires, at min and max), runs the view's own fold and reads it
# back, and compares each arc's folded delay with its delay times its
# derate: for the view's fold, the max delay times the late factor and the
# min delay times the early one; for the early view's fold, the min delay
# times the early factor at both. Every arc off by more than 0.1 ps fails
# the check, as do a session that stops, a view with no arc compared, or no
# arc of a cell with two arc sets between the same pins.
# The arcs of such cells (xor2, xnor2, xnor3, mux2 and mux2i) are counted on
# their own.
#
# PQR_FOLD_VIEWS limits the views; PQR_FOLD_DAMAGE=edges takes the input
# edges out of the folded SDF before it is read, as a bad case.

set root [expr {[info exists ::env(PQR_ROOT)] ? $::env(PQR_ROOT) : [pwd]}]
set out [expr {[info exists ::env(PQR_OUT)] ? $::env(PQR_OUT) : "$root/build/checks/fold_arcs"}]
set time_limit [expr {[info exists ::env(PQR_TIMEOUT)] ? $::env(PQR_TIMEOUT) : 1800}]
set sram_lib [expr {[info exists ::env(PQR_SRAM_LIB)] ? $::env(PQR_SRAM_LIB) : "$root/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"}]
set all_views {
    pqr_ss_100C_1v60_aged {ss_100C_1v60 aged}
    pqr_ss_100C_1v60_fresh {ss_100C_1v60 fresh}
    pqr_tt_025C_1v80 {tt_025C_1v80 {}}
    pqr_ff_n40C_1v95_fresh {ff_n40C_1v95 fresh}
    pqr_ff_n40C_1v95_aged {ff_n40C_1v95 aged}
}
set folds {view early}
# The largest difference allowed between a folded and a derated delay. The
# SDF carries 10 fs, and the fold rounds once more after scaling.
set tolerance 0.1e-12
# Arcs listed for each view and fold
set listed 20

# Driver
if {![info exists ::env(PQR_FOLD_VIEW)]} {
    set problems {}
    set views $all_views
    if {[info exists ::env(PQR_FOLD_VIEWS)]} {
        set views {}
        foreach name [split $::env(PQR_FOLD_VIEWS) ,] {
            if {![dict exists $all_views $name]} {
                lappend problems "unknown view $name in PQR_FOLD_VIEWS"
            } else {
                dict set views $name [dict get $all_views $name]
            }
        }
    }
    if {![info exists ::env(PQR_ODB)]} {
        lappend problems "PQR_ODB is not set"
    } elseif {![file isfile $::env(PQR_ODB)]} {
        lappend problems "missing database $::env(PQR_ODB)"
    }
    if {![info exists ::env(PQR_SPEF)]} {
        lappend problems "PQR_SPEF is not set"
    } else {
        dict for {name view} $views {
            set spef $::env(PQR_SPEF)/[lindex $view 0].spef
            if {![file isfile $spef]} { lappend problems "missing SPEF $spef" }
        }
    }
    if {![file isfile $sram_lib]} { lappend problems "missing SRAM Liberty $sram_lib" }
    foreach file {constraints/func.sdc constraints/grade_set.tcl flow/backend/view_fold.tcl flow/backend/derate_sdf.py} {
        if {![file isfile $root/$file]} { lappend problems "missing $root/$file" }
    }
    if {[llength $problems]} {
        foreach problem $problems { puts "fold_arcs: FAIL: $problem" }
        exit 1
    }
    file mkdir $out

    # Sessions, side by side, one thread each
    # A session that runs past the time limit is stopped, and its view
    # counts as failed.
    set commands {}
    dict for {name view} $views {
        set log $out/fold_arcs_$name.log
        file delete $log $log.status
        lappend commands "(PQR_FOLD_VIEW=$name timeout -k 60 $time_limit openroad -exit -no_init -threads 1\
            [info script] > $log 2>&1; echo \$? > $log.status) &"
    }
    exec sh -c "[join $commands \n]\nwait"
    set results {}
    set off_arcs {}
    dict for {name view} $views {
        set log $out/fold_arcs_$name.log
        if {![file isfile $log.status]} {
            lappend problems "the $name session left no exit status"
        } else {
            set channel [open $log.status]
            set status [string trim [read $channel]]
            close $channel
            if {$status == 124} {
                lappend problems "the $name session timed out after $time_limit s, see $log"
            } elseif {$status != 0} {
                lappend problems "the $name session failed (exit status $status), see $log"
            }
        }
        if {![file isfile $log]} {
            lappend problems "the $name session left no log"
            continue
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [split $text "\n"] {
            if {[regexp {^fold_arcs: result (\S+) (view|early) arcs (\d+) shared (\d+) off (\d+) worst (\S+) at (.+)$} \
                    $line -> line_view fold arcs shared off worst arc]} {
                dict set results $line_view $fold [list $arcs $shared $off $worst $arc]
            } elseif {[regexp {^fold_arcs: off (\S+) (view|early) (.+)$} $line -> line_view fold item]} {
                dict lappend off_arcs "$line_view $fold" $item
            } elseif {[regexp {^fold_arcs: session } $line]} {
            } elseif {[regexp {^fold_arcs: } $line]} {
                lappend problems "unread line in $log: $line"
            }
        }
    }

    # Verdicts
    set failures {}
    dict for {name view} $views {
        foreach fold $folds {
            if {![dict exists $results $name $fold]} {
                lappend failures "$name $fold: no result, see $out/fold_arcs_$name.log"
                continue
            }
            lassign [dict get $results $name $fold] arcs shared off worst arc
            if {$arcs == 0} {
                lappend failures "$name $fold: no arc compared"
            } elseif {$shared == 0} {
                lappend failures "$name $fold: no arc of a cell with two arc sets between the same pins"
            } elseif {$off > 0} {
                lappend failures "$name $fold: $off of $arcs arcs off by more than 0.1 ps ($shared arcs of cells with two arc sets between the same pins), worst $worst ps at $arc"
            }
        }
    }

    # Summary
    set rows {}
    lappend rows "Folded against derated delays, arc by arc"
    lappend rows "database $::env(PQR_ODB)"
    lappend rows "parasitics $::env(PQR_SPEF)/CORNER.spef"
    if {[info exists ::env(PQR_FOLD_DAMAGE)]} {
        lappend rows "damage $::env(PQR_FOLD_DAMAGE) (bad case)"
    }
    lappend rows ""
    set format "%-24s %-6s %8s %8s %6s %10s  %s"
    lappend rows [format $format view fold arcs shared off "worst (ps)" "worst arc"]
    dict for {name view} $views {
        foreach fold $folds {
            if {[dict exists $results $name $fold]} {
                lassign [dict get $results $name $fold] arcs shared off worst arc
            } else {
                lassign {none none none none none} arcs shared off worst arc
            }
            lappend rows [format $format $name $fold $arcs $shared $off $worst $arc]
        }
    }
    dict for {key items} $off_arcs {
        lappend rows ""
        lappend rows "Off by more than 0.1 ps, $key (at most $listed)"
        foreach item $items { lappend rows "  $item" }
    }
    if {[llength $problems] || [llength $failures]} {
        lappend rows ""
        lappend rows "Failing"
        foreach problem [concat $problems $failures] { lappend rows $problem }
    }
    set table [join $rows "\n"]
    puts "\n$table\n"
    set channel [open $out/fold_arcs_summary.txt w]
    puts $channel $table
    close $channel

    foreach problem [concat $problems $failures] { puts "fold_arcs: FAIL: $problem" }
    if {[llength $problems] || [llength $failures]} { exit 1 }
    puts "fold_arcs: PASS"
    exit 0
}

# Session
set name $::env(PQR_FOLD_VIEW)
if {![dict exists $all_views $name]} { error "fold_arcs: unknown view $name" }
lassign [dict get $all_views $name] corner age
source $root/flow/backend/view_fold.tcl
set derates [view_session $root $corner $age $::env(PQR_ODB) $sram_lib $::env(PQR_SPEF)/$corner.spef]
set factors [derate_factors $derates]

# The factors as the fold's arguments give them
set net_factors {}
set cell_factors {}
set type_factors {}
foreach {flag value} $factors {
    switch -- $flag {
        --net { set net_factors [split $value ,] }
        --cell { set cell_factors [split $value ,] }
        --cell-type {
            lassign [split $value =] type pair
            dict set type_factors $type [split $pair ,]
        }
        default { error "fold_arcs: unread fold argument $flag" }
    }
}
if {[llength $net_factors] != 2 || [llength $cell_factors] != 2} {
    error "fold_arcs: unread factors $factors"
}
puts "fold_arcs: session $name, factors $factors"

# Every arc that the SDF carries, with the graph's delays before the fold
set scene [sta::cmd_scene]
set shared_pairs {}
set arcs {}
set pins {}
foreach inst [concat [list [sta::top_instance]] [get_cells *]] {
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
}
foreach pin $pins {
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role eq "wire"} {
                set pair $net_factors
                set shared 0
                set kind wire
            } elseif {$role in $::view_iopath_roles} {
                set inst [[$edge from_pin] instance]
                set lib_cell [$inst liberty_cell]
                set cell [$lib_cell name]
                set pair [expr {[dict exists $type_factors $cell] ? [dict get $type_factors $cell] : $cell_factors}]
                if {![dict exists $shared_pairs $cell]} { dict set shared_pairs $cell [shared_pin_pairs $lib_cell] }
                set from [[$edge from_pin] port_name]
                set to [[$edge to_pin] port_name]
                set shared [expr {[list $from $to] in [dict get $shared_pairs $cell]}]
                set kind cell
            } else {
                continue
            }
            foreach arc [$edge timing_arcs] {
                set min [$edge arc_delay $arc $scene min]
                set max [$edge arc_delay $arc $scene max]
                lappend arcs [list $edge $arc $min $max {*}$pair $shared]
            }
        }
        $edges finish
    }
}
puts "fold_arcs: session $name, [llength $arcs] arcs kept"

proc arc_name {edge arc} {
    return "[get_full_name [$edge from_pin]] [$arc from_edge_name] to [get_full_name [$edge to_pin]] [$arc to_edge_name]"
}

set sdf $out/fold_arcs_$name.sdf
write_unfolded $sdf
foreach fold $::folds {
    fold_sdf $root $sdf $factors [expr {$fold eq "early"}]
    if {[info exists ::env(PQR_FOLD_DAMAGE)]} {
        if {$::env(PQR_FOLD_DAMAGE) ne "edges"} { error "fold_arcs: unknown damage $::env(PQR_FOLD_DAMAGE)" }
        # Bad case: the entries of the arc table without their input edges,
        # as write_sdf gives them
        set channel [open $sdf]
        set text [read $channel]
        close $channel
        set text [regsub -all {\(IOPATH \((?:posedge|negedge) (\S+)\)} $text {(IOPATH \1}]
        set channel [open $sdf w]
        puts -nonewline $channel $text
        close $channel
    }
    read_sdf -unescaped_dividers $sdf
    set compared 0
    set shared_count 0
    set off 0
    set worst 0.0
    set worst_arc none
    foreach item $arcs {
        lassign $item edge arc min max early late shared
        set want_min [expr {$min * $early}]
        set want_max [expr {$fold eq "early" ? $min * $early : $max * $late}]
        set got_min [$edge arc_delay $arc $scene min]
        set got_max [$edge arc_delay $arc $scene max]
        set miss [expr {max(abs($got_min - $want_min), abs($got_max - $want_max))}]
        incr compared
        if {$shared} { incr shared_count }
        if {$miss > $worst} {
            set worst $miss
            set worst_arc [arc_name $edge $arc]
        }
        if {$miss > $::tolerance} {
            incr off
            if {$off <= $::listed} {
                puts [format "fold_arcs: off %s %s %s: derated %.5f/%.5f ns, folded %.5f/%.5f ns (min/max)" \
                    $name $fold [arc_name $edge $arc] [expr {$want_min * 1e9}] [expr {$want_max * 1e9}] \
                    [expr {$got_min * 1e9}] [expr {$got_max * 1e9}]]
            }
        }
    }
    puts [format "fold_arcs: result %s %s arcs %d shared %d off %d worst %.4f at %s" \
        $name $fold $compared $shared_count $off [expr {$worst * 1e12}] $worst_arc]
}
file delete $sdf $sdf.plain $sdf.arcs
