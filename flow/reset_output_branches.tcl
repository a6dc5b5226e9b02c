# Reset branches to the output registers, placed
# repair_design buffers each reset tree for slew alone, as a chain across
# the core, and a register behind an output port must settle within the
# port's budget after a reset asserts. Each such register's clear pin
# leaves the tree for a branch of its own from the synchronizer's output,
# one buf_8 for up to 8 pins at their centre, before the placement's
# repairs. The ECO keeps these branches and sizes them (eco_common.tcl).

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set made 0
foreach synchronizer {u_rst_core u_rst_lite u_rst_bypass} {
    # root: the one net that the synchronizer's cells drive outside it
    set roots {}
    foreach inst [$block getInsts] {
        if {![string match "$synchronizer/*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                if {![string match "$synchronizer/*" [[$load getInst] getName]]} {
                    dict set roots [$net getName] $net
                }
            }
        }
    }
    if {[dict size $roots] != 1} {
        error "reset_output_branches: $synchronizer drives [dict size $roots] nets outside itself, not one"
    }
    set root [lindex [dict values $roots] 0]

    # the tree: the root and the nets behind its buffers (the global
    # placement's timing-driven repair has buffered it already)
    set tree {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }

    # clear pins in the tree of registers that reach an output port
    set points {}
    foreach iterm [concat {*}[lmap net $tree {$net getITerms}]] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
        set inst [$iterm getInst]
        if {[$inst findITerm Q] eq "NULL"} continue
        set outputs 0
        foreach pin [get_fanout -from [get_pins "[$inst getName]/Q"] -flat -endpoints_only] {
            if {[$pin is_top_level_port]} { set outputs 1 }
        }
        if {!$outputs} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {![llength $points]} continue

    # one branch buffer a cluster
    foreach cluster [split_points $points 8] {
        set name "${synchronizer}_output_branch_$made"
        set inst [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm A] connect $root
        [$inst findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $branch
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $inst setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $inst setPlacementStatus PLACED
        puts "reset_output_branches: $name takes [llength $cluster] clear pins off the $synchronizer tree"
        incr made
    }
}
global_connect
