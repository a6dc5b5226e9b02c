# Reset trees of the three synchronizers
# The nets from each reset synchronizer's second stage, through its test
# mux and the buffers after it, to the clear and set pins.
proc reset_tree_nets {{synchronizers {u_rst_core u_rst_lite u_rst_bypass}}} {
    set nets {}
    foreach synchronizer $synchronizers {
        set stage [lsearch -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] "$synchronizer/second_stage*"]
        if {$stage eq ""} { error "reset_tree_nets: no second stage in $synchronizer" }
        set pending [list [[[[ord::get_db_block] findInst $stage] findITerm Q] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} continue
                set inside [string match "$synchronizer/*" [$inst getName]]
                if {!$inside && ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [dict values $nets]
}

# Hold repair with the reset trees held
# A removal miss mended on a tree net puts its delay on every
# reset-assertion path below that net, and on a branch to the output
# registers it eats the port budget. So the trees are held while hold is
# repaired, and the ECO gives each clear pin that still misses removal a
# delay of its own. Nets already held stay so. Returns the count of nets.
proc with_reset_trees_held {script} {
    set nets [reset_tree_nets]
    set free [lmap net $nets {expr {[$net isDoNotTouch] ? [continue] : $net}}]
    foreach net $free { $net setDoNotTouch 1 }
    set failed [catch {uplevel 1 $script} message options]
    foreach net $free { $net setDoNotTouch 0 }
    if {$failed} { return -options $options $message }
    return [llength $nets]
}
