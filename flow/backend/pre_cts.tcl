# Before clock tree synthesis
# The reset synchronizers' gates and the nets between them are held through
# the placement's repairs alone (flow/keep_synchronizers.tcl), where the
# placed reset-path check and its bad case read the synchronizers' structure.
# The resizer does not honour the flags in every move: a held gate's input
# takes no buffer (RSZ-3006 in repair_design) and a pin swap reconnects a
# held net (ODB-0373 in the tree stage's repair_timing). From here on the
# flags are cleared; no repair clones a gate, and the ECO's reset-tree walks
# follow buffers.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_rst_(core|lite|bypass)/} [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr held
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^u_rst_(core|lite|bypass)/} [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr held
    }
}
puts "pre_cts: $held synchronizer gates and nets released"
source $::env(PQR_ROOT)/flow/pad_ties.tcl
source $::env(PQR_ROOT)/flow/backend/scan_stitch.tcl
global_connect

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(PQR_PLAN)/keepout.tcl

proc pqr_is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

proc pqr_is_flop {inst} {
    regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]
}

# Capture registers at the read-data pins
# Placement left the capture flops 270 to 400 um from their macro behind
# chains of wire buffers, and the read-data pins cannot drive that wire. The
# buffers go and each flop moves to just outside the macro's halo at its pin,
# so its output takes the distance instead.
set capture_flops {}
set capture_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set gap [expr {round(($macro_halo + 3) * $units)}]
    foreach pin [$macro getITerms] {
        if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set sides [list \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]

        set net [$pin getNet]
        set chain {}
        for {set depth 0} {$depth < 16} {incr depth} {
            set next NULL
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[pqr_is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
                    lappend chain $inst
                } elseif {[pqr_is_buffer $inst]} {
                    lappend chain $inst
                    set next [[$inst findITerm X] getNet]
                }
            }
            if {$next eq "NULL"} break
            set net $next
        }
        if {![llength $chain]} continue
        if {![llength [lsearch -all -inline -exact [lmap inst $chain {pqr_is_flop $inst}] 1]]} {
            error "pre_cts: no capture flop behind [$macro getName]/[[$pin getMTerm] getName]"
        }
        foreach inst $chain {
            if {[pqr_is_flop $inst]} {
                lappend capture_flops [list $inst $nearest]
            } else {
                lappend capture_buffers [$inst getName]
            }
        }
    }
}
if {[llength $capture_buffers]} {
    remove_buffers {*}[lsort -unique $capture_buffers]
}
foreach item $capture_flops {
    lassign $item flop nearest
    $flop setLocation {*}$nearest
    $flop setPlacementStatus PLACED
}
puts "pre_cts: [llength $capture_flops] capture flops moved to their read-data pins,\
    [llength [lsort -unique $capture_buffers]] wire buffers removed"

# Core reset synchronizer at its loads
# The synchronizer stood at the north reset pin, 1.9 mm from the south
# ports that its clears reach. It moves to the centre of the clear pins that
# it drives, and its buffer tree is built again from there.
proc pqr_reset_tree {net} {
    set buffers {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[pqr_is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend sinks $load
            }
        }
    }
    list $buffers $sinks
}

set reset_driver [$block findInst {u_rst_core/_6_}]
if {$reset_driver eq "NULL" || [[$reset_driver getMaster] getName] ni {sky130_fd_sc_hd__nand2_8 sky130_fd_sc_hd__nand2_4}} {
    error "pre_cts: the core reset's output gate u_rst_core/_6_ is not where it was"
}
set reset_net [[$reset_driver findITerm Y] getNet]
lassign [pqr_reset_tree $reset_net] buffers sinks
set sum_x 0
set sum_y 0
foreach sink $sinks {
    set sink_box [[$sink getInst] getBBox]
    set sum_x [expr {$sum_x + ([$sink_box xMin] + [$sink_box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$sink_box yMin] + [$sink_box yMax]) / 2}]
}
set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
if {[llength $buffers]} {
    remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
}
# The synchronizer's test_mode buffer (flow/test_mode_buffers.tcl) goes
# with it, so that the buffer's wire to the test-mode gates stays short.
foreach inst [$block getInsts] {
    if {[string match {u_rst_core/*} [$inst getName]] || [$inst getName] eq "u_rst_core_test_mode"} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
puts "pre_cts: core reset synchronizer moved to ([expr {[lindex $centre 0] / $units}], [expr {[lindex $centre 1] / $units}]) um,\
    [llength $buffers] buffers removed ahead of [llength $sinks] loads"

# Bypass reset input
# The global placement can leave the wire from bypass_rst_n to its
# synchronizer strung through buffers far east of both, and the long-net
# split below would only add buffers along that detour. So every buffer
# after the pin's input buffer goes, and the split buffers the direct wire.
set input_buffer [lindex [lmap load [[[$block findBTerm bypass_rst_n] getNet] getITerms] {$load getInst}] 0]
if {$input_buffer eq "" || ![pqr_is_buffer $input_buffer]} {
    error "pre_cts: bypass_rst_n has no input buffer"
}
lassign [pqr_reset_tree [[$input_buffer findITerm X] getNet]] buffers sinks
foreach sink $sinks {
    if {![string match {u_rst_bypass/*} [[$sink getInst] getName]]} {
        error "pre_cts: bypass_rst_n reaches [[$sink getInst] getName] outside its synchronizer"
    }
}
if {[llength $buffers]} {
    remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
}
puts "pre_cts: [llength $buffers] buffers removed between bypass_rst_n's input buffer and its synchronizer"

# Clock gates at the leaves and the clk and lite_clk trees
# lite_clk takes as many levels as clk, since the two are edge-aligned at the
# block. bypass_clk is left to the tree builder.
source $::env(PQR_ROOT)/flow/backend/clock_build.tcl
set ::build_cells 0
set ::build_leaf_count 0
set ::build_tree_count 0
set leaf_size $::env(PQR_CLOCK_LEAF_SIZE)
set leaf_span [expr {round($::env(PQR_CLOCK_LEAF_SPAN) * $units)}]
set leaf_load $::env(PQR_CLOCK_LEAF_LOAD)
build_gate_leaves $leaf_size $leaf_span $leaf_load $::env(PQR_CLOCK_GATE_CELL)
set clk_leaves [build_free_leaves clk $leaf_size $leaf_span $leaf_load $::env(PQR_CLOCK_FREE_CELL) \
    $::env(PQR_CLOCK_SRAM_CELL) $macro_halo]
set lite_leaves [build_free_leaves lite_clk $leaf_size $leaf_span $leaf_load $::env(PQR_CLOCK_FREE_CELL) \
    $::env(PQR_CLOCK_SRAM_CELL) $macro_halo]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set depth [build_depth $core_box [expr {round($::env(PQR_CLOCK_BOX) * $units)}]]
set ::build_fanout $::env(PQR_CLOCK_FANOUT)
set ::build_span [expr {round($::env(PQR_CLOCK_BRANCH_SPAN) * $units)}]
set ::build_branch_load $::env(PQR_CLOCK_BRANCH_LOAD)
set ::build_spine_level [expr {$depth - 1}]
set ::build_heavy 0
set ::build_splits 0
set ::build_repeaters 0
set ::build_halo $macro_halo
unset -nocomplain ::build_trunk_repeaters
build_tree clk $clk_leaves $core_box $depth
build_tree lite_clk $lite_leaves $core_box $depth
puts "clock_build: $::build_cells clock buffers, $::build_heavy of them over the largest size's load,\
    $::build_splits nodes split, $::build_repeaters spine repeaters"
global_connect

# Legalize, then repair the nets that grew, and split long nets
# Long nets are buffered at PQR_MAX_WIRE_LENGTH, so that a net needs at most
# one antenna diode and a buf_2 drives it within the slew margin (the
# derivation is in the plan, Routing).
# The stock step applies the platform's dont-use list only after this hook,
# and without it the repair placed a probec_p_8 (run r11).
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $::env(PQR_MAX_WIRE_LENGTH) -verbose
detailed_placement
check_placement -verbose

# The tree builder is asked for 0.23 ns at the slow corner, because the
# typical corner's 150 ps limit at the clock pins binds before the SDC's 0.40.
set_max_transition -clock_path $::env(PQR_CLOCK_SLEW) [all_clocks]
