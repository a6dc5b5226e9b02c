# Scan chain stitching by location
# Sourced inside an ORFS hook procedure, so shared names use ::.

set ::scan_block [ord::get_db_block]
set ::scan_units [$::scan_block getDbUnitsPerMicron]
set chain_file $::env(PQR_SCAN_CHAINS)

proc scan_is_gate {inst} {
    regexp {^sky130_fd_sc_hd__s?dlclkp_} [[$inst getMaster] getName]
}

proc scan_is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s\d+)_} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through repeaters and clock gates.
proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[scan_is_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of rows from top to bottom (down) or bottom to top
# (up), alternating direction along x inside each band.
proc scan_serpentine {flops direction band} {
    set keyed {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        lappend keyed [list $flop $x [expr {$y / $band}]]
    }
    set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
    set rows {}
    foreach item $keyed { dict lappend rows [lindex $item 2] $item }
    set result {}
    set east 1
    foreach row [lsort -integer $order [dict keys $rows]] {
        set sorted [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 1 [dict get $rows $row]]
        foreach item $sorted { lappend result [lindex $item 0] }
        set east [expr {!$east}]
    }
    return $result
}

# A chain runs down the west half of its area and back up the east half, so
# both ends stay near the north edge where the scan ports are.
proc scan_order {flops} {
    set band [expr {round(25.0 * $::scan_units)}]
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [scan_centre $flop] 0]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
    concat [scan_serpentine $west down $band] [scan_serpentine $east up $band]
}

# Each synchronizer's first stage moves to just ahead of its second stage,
# so no chain ends on a first stage.
proc scan_keep_synchronizers {order} {
    set firsts {}
    foreach flop $order {
        set name [$flop getName]
        if {[string match {*first_stage*} $name]} { dict set firsts [string map {first_stage second_stage} $name] $flop }
    }
    set result {}
    foreach flop $order {
        set name [$flop getName]
        if {[string match {*first_stage*} $name]} continue
        if {[dict exists $firsts $name]} {
            lappend result [dict get $firsts $name]
            dict unset firsts $name
        }
        lappend result $flop
    }
    if {[dict size $firsts]} {
        error "scan_stitch: no second stage for [dict keys $firsts]"
    }
    return $result
}

proc scan_has_reset {flop} {
    expr {[$flop findITerm RESET_B] ne "NULL" || [$flop findITerm SET_B] ne "NULL"}
}

proc scan_distance {a b} {
    lassign [scan_centre $a] ax ay
    lassign [scan_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# A chain ends on a flop with a reset, so scan_out is known after reset. The
# nearest such flop to the chain's last one moves to the end, which leaves
# the synchronizer pairs together, since their stages never move.
proc scan_end_on_reset {order} {
    set last [lindex $order end]
    set best ""
    foreach flop $order {
        if {![scan_has_reset $flop] || [string match {*_stage*} [$flop getName]]} continue
        if {$best eq "" || [scan_distance $flop $last] < [scan_distance $best $last]} { set best $flop }
    }
    if {$best eq ""} {
        error "scan_stitch: a chain ending on [$last getName] holds no flop with a reset"
    }
    set index [lsearch -exact $order $best]
    concat [lreplace $order $index $index] [list $best]
}

proc scan_output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Repeater next to a port, placed on the core edge for legalization later.
proc scan_port_buffer {port name input output} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set buffer [odb::dbInst_create $::scan_block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [[$::scan_block findBTerm $port] getBBox]
    set core [$::scan_block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Flops by clock domain
set domains {}
foreach inst [$::scan_block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    if {[$scan_data getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    dict lappend domains [scan_clock_of [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $domains] {
    if {$clock ni {clk lite_clk bypass_clk}} {
        error "scan_stitch: flops on an unknown clock $clock"
    }
}
puts "scan_stitch: [join [lmap clock [dict keys $domains] {format "%s %d" $clock [llength [dict get $domains $clock]]}] {, }] flops"

# Chains 0 to 7 take clk in eight vertical strips of equal count.
set chains {}
set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains clk] {list $flop [lindex [scan_centre $flop] 0]}]]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [list clk [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]
}
# A synchronizer's first stage joins its second stage's strip, so that the
# two stand together in one chain wherever the strip boundary falls.
for {set chain 0} {$chain < 8} {incr chain} {
    foreach flop [lindex $chains $chain 1] {
        if {![string match {*second_stage*} [$flop getName]]} continue
        set first_name [string map {second_stage first_stage} [$flop getName]]
        for {set other 0} {$other < 8} {incr other} {
            if {$other == $chain} continue
            set given [lindex $chains $other 1]
            set index [lsearch -exact [lmap item $given {$item getName}] $first_name]
            if {$index < 0} continue
            lset chains $other 1 [lreplace $given $index $index]
            lset chains $chain 1 [concat [lindex $chains $chain 1] [list [lindex $given $index]]]
            puts "scan_stitch: chain $chain takes $first_name from chain $other, beside its second stage"
        }
    }
}
# A strip without a flop that has a reset takes the nearest one from the
# strip beside it.
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain 1]
    if {[llength [lsearch -all -inline -exact [lmap flop $flops {scan_has_reset $flop}] 1]]} continue
    set donor [expr {$chain == 7 ? 6 : $chain + 1}]
    set given [lindex $chains $donor 1]
    set best ""
    foreach flop $given {
        if {![scan_has_reset $flop] || [string match {*_stage*} [$flop getName]]} continue
        if {$best eq "" || [scan_distance $flop [lindex $flops 0]] < [scan_distance $best [lindex $flops 0]]} { set best $flop }
    }
    if {$best eq ""} { error "scan_stitch: chains $chain and $donor hold no flop with a reset" }
    set index [lsearch -exact $given $best]
    lset chains $donor 1 [lreplace $given $index $index]
    lset chains $chain 1 [concat $flops [list $best]]
    puts "scan_stitch: chain $chain takes [$best getName] from chain $donor for its reset"
}
lappend chains [list lite_clk [dict get $domains lite_clk]]
lappend chains [list bypass_clk [dict get $domains bypass_clk]]

# Stitch
set report [open $chain_file w]
puts $report "# chain position clock instance"
set chain 0
foreach item $chains {
    lassign $item clock flops
    set order [scan_end_on_reset [scan_keep_synchronizers [scan_order $flops]]]

    set scan_in_net [[$::scan_block findBTerm "scan_in\[$chain\]"] getNet]
    set head [odb::dbNet_create $::scan_block "scan_head_$chain"]
    scan_port_buffer "scan_in\[$chain\]" "scan_in_buffer_$chain" $scan_in_net $head
    set previous $head
    set position 0
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [scan_output_net $flop]
        puts $report "$chain $position $clock [$flop getName]"
        incr position
    }

    # The RTL ties scan_out low, and the tie cell goes.
    set scan_out_net [[$::scan_block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {![$other isSpecial] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    scan_port_buffer "scan_out\[$chain\]" "scan_out_buffer_$chain" $previous $scan_out_net

    puts "scan_stitch: chain $chain on $clock, $position flops, ends on [[lindex $order end] getName]"
    incr chain
}
close $report

set open 0
foreach inst [$::scan_block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} { incr open }
}
if {$open} {
    error "scan_stitch: $open scan data pins left open"
}
