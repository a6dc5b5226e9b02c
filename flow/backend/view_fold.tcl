# The session of a Liberty view of pqr, and the fold of the grade set's
# derates into its delays, for flow/backend/view_timing.tcl and for the fold
# check (scripts/fold_arcs.tcl)
#
# write_timing_model sets every derate aside, which would make the aged and
# fresh views one and the same. The derates are therefore folded into the
# delays through an SDF: write_sdf writes the graph's delays, which carry no
# derate, flow/backend/derate_sdf.py scales them, and read_sdf annotates them.
#
# write_sdf writes one IOPATH for each timing arc set, with a value for each
# output edge. Where a cell has two arc sets between the same two pins (the
# positive and negative unate arcs of xor2, xnor2, xnor3, mux2 and mux2i on
# their select or data pins) it writes two IOPATH entries without an edge or
# a condition, and read_sdf gives both arc sets the values of the last one.
# For such pins the view writes an arc table of its own: one row for each
# input edge, with the delays of the arcs that the edge starts, which
# derate_sdf.py writes as IOPATH (posedge PIN) and (negedge PIN) in place of
# write_sdf's entries. read_sdf matches those to the arcs by their input
# edge, so every arc keeps its own delay.

set ::view_corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
# The timing roles that write_sdf writes as IOPATH
set ::view_iopath_roles {combinational {Reg Clk to Q} {Reg Set/Clr} {Latch En to Q} {Latch D to Q} {tristate enable}}

# Reads the libraries, the database and the parasitics of one corner, and
# the func SDC as the views read it. Returns the set_timing_derate calls that
# the SDC made, which stay applied.
proc view_session {root corner age odb sram_lib spef} {
    if {![dict exists $::view_corners $corner]} {
        error "view_fold: unknown corner $corner"
    }
    if {$age ni {"" fresh aged}} {
        error "view_fold: the age must be fresh or aged, not $age"
    }
    foreach path [list $odb $sram_lib $spef] {
        if {![file isfile $path]} { error "view_fold: missing $path" }
    }
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_db $odb
    read_spef $spef

    # The port driver stays out of the view. write_timing_model would add the
    # SDC's driving cell to every input arc, which the parent counts again.
    set ::SIGNOFF_MODE func
    set ::SIGNOFF_ROLE [dict get $::view_corners $corner]
    if {$age ne ""} {
        set ::PQR_AGED [expr {$age eq "aged"}]
    }
    set ::env(PQR_ROOT) $root
    set ::clock_tree_built 1
    set ::view_derates {}
    rename set_driving_cell sdc_set_driving_cell
    rename set_timing_derate sdc_set_timing_derate
    proc ::set_driving_cell {args} {}
    proc ::set_timing_derate {args} {
        lappend ::view_derates $args
        sdc_set_timing_derate {*}$args
    }
    source $root/constraints/func.sdc
    rename ::set_driving_cell {}
    rename sdc_set_driving_cell ::set_driving_cell
    rename ::set_timing_derate {}
    rename sdc_set_timing_derate ::set_timing_derate
    set_propagated_clock [all_clocks]

    # write_timing_model sets the port loads aside, so the outputs are timed
    # unloaded here as well. OpenSTA times a set_load that follows read_spef
    # wrongly until the file is read once more.
    set_load 0 [all_outputs]
    read_spef $spef
    return $::view_derates
}

# The early and late factors of the derate calls, as derate_sdf.py's
# arguments: --net, --cell and one --cell-type for each library cell with
# factors of its own.
proc derate_factors {calls} {
    set factors {net {1.0 1.0} cell {1.0 1.0}}
    set cell_types {}
    foreach call $calls {
        set side ""
        set kinds {}
        set values {}
        foreach word $call {
            switch -- $word {
                -early { set side 0 }
                -late { set side 1 }
                -cell_delay { lappend kinds cell }
                -net_delay { lappend kinds net }
                default {
                    if {[string match -* $word]} {
                        error "view_fold: set_timing_derate $word is not folded into the SDF"
                    }
                    lappend values $word
                }
            }
        }
        if {$side eq "" || [llength $values] ni {1 2}} {
            error "view_fold: unparsed set_timing_derate $call"
        }
        if {![llength $kinds]} { set kinds {cell net} }
        lassign $values value objects
        if {[llength $values] == 1} {
            foreach kind $kinds {
                dict set factors $kind [lreplace [dict get $factors $kind] $side $side $value]
            }
        } else {
            if {$kinds ne "cell"} {
                error "view_fold: set_timing_derate on objects must be -cell_delay"
            }
            foreach object $objects {
                if {[sta::object_type $object] ne "LibertyCell"} {
                    error "view_fold: set_timing_derate on a [sta::object_type $object] is not folded into the SDF"
                }
                dict set cell_types [get_name $object] $side $value
            }
        }
    }
    set arguments [list --net [join [dict get $factors net] ,] --cell [join [dict get $factors cell] ,]]
    dict for {name sides} $cell_types {
        set pair [dict get $factors cell]
        dict for {side value} $sides { lset pair $side $value }
        lappend arguments --cell-type $name=[join $pair ,]
    }
    return $arguments
}

proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Pin pairs of a library cell whose IOPATH arcs give one output edge more
# than once, as a list of {from to}. A cell with a tristate disable arc stops
# the fold, since write_sdf leaves that arc out.
proc shared_pin_pairs {lib_cell} {
    set slots {}
    foreach set [$lib_cell timing_arc_sets] {
        set role [$set role]
        if {$role eq "tristate disable"} {
            error "view_fold: [get_name $lib_cell] has a tristate disable arc, which write_sdf leaves out"
        }
        if {$role ni $::view_iopath_roles} continue
        set pair [list [[$set from] name] [[$set to] name]]
        foreach arc [$set timing_arcs] {
            dict lappend slots $pair [$arc to_edge_name]
        }
    }
    set pairs {}
    dict for {pair edges} $slots {
        if {[llength $edges] != [llength [lsort -unique $edges]]} { lappend pairs $pair }
    }
    return $pairs
}

# Writes the arc table of every instance whose cell has shared pin pairs,
# from the graph's delays (without derates) of the loaded corner, in ns:
# instance, from pin, to pin, posedge or negedge, then minimum and maximum of
# the rising and of the falling output. A value that the cell lacks is left
# empty. Returns the number of rows.
proc write_arc_table {path} {
    set scene [sta::cmd_scene]
    set pairs {}
    set rows 0
    set table [open $path w]
    foreach inst [get_cells *] {
        set lib_cell [$inst liberty_cell]
        if {$lib_cell eq "NULL"} continue
        set cell [$lib_cell name]
        if {![dict exists $pairs $cell]} { dict set pairs $cell [shared_pin_pairs $lib_cell] }
        if {![llength [dict get $pairs $cell]]} continue
        set name [string map {\\ {}} [get_full_name $inst]]
        foreach pair [dict get $pairs $cell] {
            lassign $pair from to
            set from_pin [$inst find_pin $from]
            set to_pin [$inst find_pin $to]
            if {$from_pin eq "NULL" || $to_pin eq "NULL"} continue
            set slots {}
            foreach vertex [$from_pin vertices] {
                if {$vertex eq "NULL"} continue
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge to_pin] ne $to_pin || [$edge role] ni $::view_iopath_roles} continue
                    foreach arc [$edge timing_arcs] {
                        set slot "[$arc from_edge_name] [$arc to_edge_name]"
                        if {[dict exists $slots $slot]} {
                            error "view_fold: $name $from to $to has two $slot arcs, which an SDF edge can't tell apart"
                        }
                        set delays {}
                        foreach min_max {min max} {
                            lappend delays [format %.5f [expr {[$edge arc_delay $arc $scene $min_max] * 1e9}]]
                        }
                        dict set slots $slot $delays
                    }
                }
                $edges finish
            }
            foreach from_edge {rise fall} edge_name {posedge negedge} {
                set values {}
                foreach to_edge {rise fall} {
                    set slot "$from_edge $to_edge"
                    lappend values {*}[expr {[dict exists $slots $slot] ? [dict get $slots $slot] : {{} {}}}]
                }
                if {[join $values ""] eq ""} continue
                puts $table [join [list $name $from $to $edge_name {*}$values] \t]
                incr rows
            }
        }
    }
    close $table
    return $rows
}

# Writes the graph's delays of the loaded design, before any fold: the SDF
# as $sdf.plain and the arc table as $sdf.arcs. Returns the number of rows of
# the arc table.
proc write_unfolded {sdf} {
    write_sdf -digits 5 -no_timestamp $sdf.plain
    return [write_arc_table $sdf.arcs]
}

# Writes $sdf from $sdf.plain and $sdf.arcs with the derates folded in, for
# read_sdf -unescaped_dividers. With early_only, the late delays take the
# early factors too, for the model of the earliest paths.
proc fold_sdf {root sdf factors {early_only 0}} {
    set flags [expr {$early_only ? "--early-only" : ""}]
    puts [exec python3 $root/flow/backend/derate_sdf.py {*}$factors {*}$flags --arcs $sdf.arcs $sdf.plain $sdf]
}
