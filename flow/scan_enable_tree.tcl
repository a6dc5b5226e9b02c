# scan_en buffer tree
# Global placement buffers scan_en for slew alone, as a chain from the port
# through the core (26.6 ns to the last SCE pin at ss aged in run r28, where
# shift mode allows 25 ns). The chain is taken out here and the net is built
# again as a tree: leaf buffers over clusters of at most 16 loads, and upper
# levels of at most 8, by halving each group across its wider side.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set branch_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[$inst getMaster] getName]
}

# port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1 || ![is_repeater [[lindex $port_loads 0] getInst]]} {
    error "scan_enable_tree: scan_en drives [llength $port_loads] pins, not one input buffer"
}
set root_inst [[lindex $port_loads 0] getInst]
set root_net [[$root_inst findITerm X] getNet]

# loads and the chain's repeaters
set loads {}
set repeaters {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
puts "scan_enable_tree: [llength $loads] loads behind [llength $repeaters] repeaters"

foreach iterm $loads { $iterm disconnect }
foreach inst $repeaters {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# clustering
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc split_points {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]
}

# One buffer for each cluster, at the cluster's centre, driving its pins
proc build_level {points limit master level} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach cluster [split_points $points $limit] {
        set name "scan_en_tree_${level}_$index"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm X] connect $net
        foreach point $cluster { [lindex $point 2] connect $net }
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $inst setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $inst setPlacementStatus PLACED
        lappend inputs [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}] [$inst findITerm A]]
        incr index
    }
    return $inputs
}

set points [lmap iterm $loads {pin_point $iterm}]
set points [build_level $points 16 $leaf_cell 0]
set level 1
while {[llength $points] > 8} {
    set points [build_level $points 8 $branch_cell $level]
    incr level
}
foreach point $points { [lindex $point 2] connect $root_net }
puts "scan_enable_tree: $level levels, [llength $points] branches at the port buffer"

global_connect
