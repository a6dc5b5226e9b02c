# Clock gates at the leaves and a tree of equal depth above them
# Every register hangs on exactly one leaf cell: a copy of its clock gate, or
# a leaf buffer for the registers that no gate serves. Each SRAM clock pin
# takes a leaf buffer beside the pin. Above the leaf cells the tree splits the
# die into quarters level by level, with a buffer at the centre of each
# quarter's children, or several side by side where one would carry more than
# the largest size's load, so every sink has the same number of stages to its
# port.

proc build_is_gate {inst} {
    regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} [[$inst getMaster] getName]
}

proc build_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc build_pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items are {x y payload}; a split halves them at the median of the longer side.
proc build_split {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc build_span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Estimated load of a net to these items, in pF: their input pins and a
# Steiner estimate from the half perimeter at the clock wire's capacitance
proc build_load {items} {
    set pins 0.0
    foreach item $items {
        set pins [expr {$pins + [build_pin_cap [lindex $item 2]]}]
    }
    set count [llength $items]
    set factor [expr {$count <= 3 ? 1.0 : $count <= 4 ? 1.1 : $count <= 8 ? 1.3 : $count <= 16 ? 1.6 : 2.0}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$pins + $factor * [build_span $items] / double($units) * $::env(PQR_CLOCK_WIRE_FF_UM) * 1e-3}
}

# Clusters of at most size items, a half perimeter of at most span and,
# where a limit is given, an estimated load of at most limit pF
proc build_clusters {items size span {limit 0}} {
    if {[llength $items] <= 1 || ([llength $items] <= $size && [build_span $items] <= $span
                                  && ($limit <= 0 || [build_load $items] <= $limit))} {
        return [list $items]
    }
    set clusters {}
    foreach half [build_split $items] {
        lappend clusters {*}[build_clusters $half $size $span $limit]
    }
    return $clusters
}

proc build_mean {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc build_place {inst where} {
    set master [$inst getMaster]
    set x [expr {[lindex $where 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $where 1] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc build_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc build_buffer {name master where} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set net [build_net ${name}_net]
    [$inst findITerm X] connect $net
    build_place $inst $where
    incr ::build_cells
    list $inst $net
}

# Gate copies
# A gate whose registers span more than one cluster is copied once for each
# further cluster. A copy takes the original's clock, enable and test enable
# nets and drives its own cluster's clock pins.
proc build_gate_leaves {size span limit master} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    foreach gate [$block getInsts] {
        if {![build_is_gate $gate]} continue
        incr before
        $gate swapMaster [[ord::get_db] findMaster $master]
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend sinks [list {*}[build_pin_centre $iterm] $iterm]
        }
        set clusters [build_clusters $sinks $size $span $limit]
        set index 0
        foreach cluster $clusters {
            if {$index == 0} {
                build_place $gate [build_mean $cluster]
            } else {
                set name "[$gate getName]_leaf_$index"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [build_net ${name}_net]
                [$copy findITerm GCLK] connect $net
                foreach item $cluster {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                build_place $copy [build_mean $cluster]
            }
            incr index
            incr after
        }
    }
    puts "clock_build: $before clock gates, $after after the copies"
}

# Leaf buffers for the registers on a port's own net, and one at each SRAM
# clock pin, just outside the macro's keep-out
proc build_free_leaves {port size span limit master sram_master halo} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[build_is_gate $inst]} {
            lappend leaves [list {*}[build_pin_centre $iterm] $iterm]
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [build_pin_centre $iterm]
            set box [$inst getBBox]
            set gap [expr {round(($halo + 4) * $units)}]
            lassign $pin x y
            set sides [list \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
            set where [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
            lassign [build_buffer "clock_leaf_${port}_[incr ::build_leaf_count]" $sram_master $where] buffer output
            $iterm disconnect
            $iterm connect $output
            lappend leaves [list {*}$where [$buffer findITerm A]]
        } else {
            lappend registers [list {*}[build_pin_centre $iterm] $iterm]
        }
    }
    set groups [expr {[llength $registers] ? [build_clusters $registers $size $span $limit] : {}}]
    foreach cluster $groups {
        set where [build_mean $cluster]
        lassign [build_buffer "clock_leaf_${port}_[incr ::build_leaf_count]" $master $where] buffer output
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        lappend leaves [list {*}$where [$buffer findITerm A]]
    }
    puts "clock_build: $port has [llength $registers] registers in [llength $groups] leaf groups and [llength $leaves] leaf cells"
    return $leaves
}

# Buffer size by the load it will see: input pins and a Steiner estimate of
# the wire at the tree's clock-wire capacitance, as build_load gives it
proc build_master {children} {
    set load [build_load $children]
    foreach {limit master} $::env(PQR_CLOCK_SIZES) {
        if {$load <= $limit} { return [list $master $load] }
    }
    incr ::build_heavy
    list $master $load
}

# The largest size's load, in pF
proc build_largest_load {} {
    lindex $::env(PQR_CLOCK_SIZES) end-1
}

# A point outside every macro's keep-out, on the way from a point back to
# where: a repeater on a spine moves toward the parent in steps of a twentieth
# of the way until no macro's box, widened by the halo, holds it.
proc build_clear {point where} {
    set block [ord::get_db_block]
    set gap [expr {round($::build_halo * [$block getDbUnitsPerMicron])}]
    lassign $point x y
    lassign $where wx wy
    for {set step 0} {$step <= 20} {incr step} {
        set f [expr {1.0 - $step / 20.0}]
        set px [expr {round($wx + $f * ($x - $wx))}]
        set py [expr {round($wy + $f * ($y - $wy))}]
        set inside 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {$px >= [$box xMin] - $gap && $px <= [$box xMax] + $gap
                && $py >= [$box yMin] - $gap && $py <= [$box yMax] + $gap} {
                set inside 1
                break
            }
        }
        if {!$inside} { return [list $px $py] }
    }
    return $where
}

# Input capacitance at the slow corner, in pF
proc build_pin_cap {iterm} {
    if {$iterm eq ""} { return 0.0 }
    set master [[[$iterm getInst] getMaster] getName]
    set caps {
        sky130_fd_sc_hd__clkbuf_2 0.0022 sky130_fd_sc_hd__clkbuf_4 0.0021
        sky130_fd_sc_hd__clkbuf_8 0.0039 sky130_fd_sc_hd__clkbuf_16 0.0075
        sky130_fd_sc_hd__sdlclkp_2 0.0034 sky130_fd_sc_hd__sdlclkp_4 0.0040
    }
    if {[dict exists $caps $master]} { return [dict get $caps $master] }
    if {[regexp {__sdf[xb]} $master]} { return 0.0017 }
    if {[regexp {__sdfr} $master]} { return 0.0024 }
    if {[regexp {__sdfs} $master]} { return 0.0019 }
    return 0.005
}

# Quarters of the core down to level 2, split at the midpoints as in an
# H-tree, so that each level's wires are about as long everywhere; an empty
# quarter has no buffer. In each level 2 box the leaf cells are grouped by
# place, and each group takes a level 1 buffer. A level returns a list of
# {x y input pin} items, one for each buffer it built.
proc build_level {port items box level} {
    lassign $box x0 y0 x1 y1
    if {$level == 1} {
        set children $items
    } elseif {$level == 2} {
        set children {}
        foreach group [build_clusters $items $::build_fanout $::build_span $::build_branch_load] {
            lappend children {*}[build_level $port $group {} 1]
        }
    } else {
        set xm [expr {($x0 + $x1) / 2}]
        set ym [expr {($y0 + $y1) / 2}]
        set quarters [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
        set children {}
        foreach quarter $quarters {
            lassign $quarter qx0 qy0 qx1 qy1
            set inside {}
            foreach item $items {
                lassign $item x y
                if {$x >= $qx0 && $y >= $qy0 && ($x < $qx1 || $qx1 == $x1) && ($y < $qy1 || $qy1 == $y1)} {
                    lappend inside $item
                }
            }
            if {[llength $inside]} {
                lappend children {*}[build_level $port $inside $quarter [expr {$level - 1}]]
            }
        }
    }
    set where [build_mean $children]

    # Long branches of the upper levels each take a driver of their own
    # beside the parent, so that no net carries more than one branch's wire.
    # A branch takes a repeater for every PQR_CLOCK_SPINE_STEP um that the
    # level's quarters lie apart, spread along its way to the child. The
    # count follows from the level's box, not from the branch, so every
    # branch of a level, in every tree built on the same box, has as many.
    if {$level >= $::build_spine_level} {
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set apart [expr {(($x1 - $x0) + ($y1 - $y0)) / 4.0}]
        set count [expr {max(0, int(ceil($apart / ($::env(PQR_CLOCK_SPINE_STEP) * double($units)))) - 1)}]
        set spines {}
        foreach child $children {
            lassign $child cx cy
            set input $child
            for {set index $count} {$index >= 1} {incr index -1} {
                set fraction [expr {double($index) / ($count + 1)}]
                set point [build_clear [list [expr {round([lindex $where 0] + $fraction * ($cx - [lindex $where 0]))}] \
                    [expr {round([lindex $where 1] + $fraction * ($cy - [lindex $where 1]))}]] $where]
                lassign [build_master [list [list {*}$point {}] $input]] master load
                lassign [build_buffer "clock_tree_${port}_[incr ::build_tree_count]" $master $point] repeater output
                set iterm [lindex $input 2]
                $iterm disconnect
                $iterm connect $output
                set input [list {*}$point [$repeater findITerm A]]
                incr ::build_repeaters
            }
            lassign [build_master [list [list {*}$where {}] $input]] master load
            lassign [build_buffer "clock_tree_${port}_[incr ::build_tree_count]" $master $where] spine output
            set iterm [lindex $input 2]
            $iterm disconnect
            $iterm connect $output
            lappend spines [list {*}$where [$spine findITerm A]]
        }
        set groups [list $spines]
    } elseif {$level >= 2 && ([llength $children] > $::build_fanout
                              || [build_load [linsert $children 0 [list {*}$where {}]]] > [build_largest_load])} {
        # A node over the fan-out or the largest size's load becomes buffers
        # side by side at the same level, one for each group of its
        # children, so the depth stays the same.
        set groups [build_clusters $children $::build_fanout [expr {1 << 40}] [build_largest_load]]
        incr ::build_splits [expr {[llength $groups] - 1}]
    } else {
        set groups [list $children]
    }

    set built {}
    foreach group $groups {
        set at [build_mean $group]
        lassign [build_master [linsert $group 0 [list {*}$at {}]]] master load
        lassign [build_buffer "clock_tree_${port}_[incr ::build_tree_count]" $master $at] buffer output
        foreach child $group {
            set iterm [lindex $child 2]
            $iterm disconnect
            $iterm connect $output
        }
        lappend built [list {*}$at [$buffer findITerm A]]
    }
    return $built
}

# Levels needed so that no level 2 box is wider or taller than side
proc build_depth {box side} {
    lassign $box x0 y0 x1 y1
    set depth 2
    set size [expr {max($x1 - $x0, $y1 - $y0)}]
    while {$size > $side} {
        set size [expr {$size / 2}]
        incr depth
    }
    return $depth
}

# The root buffer stands at the port, so the port's own driver sees only a
# short wire, and drives the top level's buffer at the centre. A way longer
# than PQR_CLOCK_TRUNK_STEP um takes repeaters, the same for every sink.
proc build_tree {port leaves box depth} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set top [lindex [build_level $port $leaves $box $depth] 0]
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set to [lrange $top 0 1]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set count [expr {max(0, int(ceil($distance / ($::env(PQR_CLOCK_TRUNK_STEP) * double($units)))) - 1)}]
    # A tree built after another takes as many repeaters as it, or more, so
    # that trees whose pins lie apart keep equal stage counts.
    if {[info exists ::build_trunk_repeaters]} {
        set count [expr {max($count, $::build_trunk_repeaters)}]
    }
    set ::build_trunk_repeaters $count
    set input [lindex $top 2]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set where [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
            [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
        lassign [build_buffer "clock_tree_${port}_[incr ::build_tree_count]" $::env(PQR_CLOCK_PORT_CELL) $where] buffer output
        $input connect $output
        set input [$buffer findITerm A]
    }

    lassign [build_buffer "clock_tree_${port}_[incr ::build_tree_count]" $::env(PQR_CLOCK_PORT_CELL) $from] root output
    $input connect $output
    [$root findITerm A] connect [$bterm getNet]
    puts [format "clock_build: %s tree of %d levels above %d leaf cells, %d repeaters over %.0f um from the pin" \
        $port $depth [llength $leaves] $count [expr {$distance / double($units)}]]
}
