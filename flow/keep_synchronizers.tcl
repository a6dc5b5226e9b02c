# Reset synchronizers kept as synthesized
# Each reset tree starts at its synchronizer's test-mode mux: the ECO finds
# the tree and roots the output registers' branches there, and the reset
# path check's bad case rewires that one net. The placement's timing repair
# times reset assertion through the clear arcs and may clone the mux's last
# gate or buffer a net inside the synchronizer, so that cells outside it
# drive parts of the tree. The synchronizers' gates and the nets between
# them are therefore set dont_touch. The flops and their output nets stay
# free, since the clock tree builder and the scan stitch connect to them and
# stop on a dont_touch cell or net (ODB-0370, ODB-0373); the tree's own net,
# driven by the mux, stays free for repair_design's buffers. A held gate
# cannot be resized, so each gate inside the mux is first given at least
# its 4x drive, since the mux lies on every reset-assertion path. The
# clock-tree stage clears these flags (flow/backend/pre_cts.tcl).

set block [ord::get_db_block]
set held_cells 0
set held_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_rst_(core|lite|bypass))/} [$inst getName] -> synchronizer]} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    incr held_cells
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set inner 1
        foreach load [$net getITerms] {
            if {![string match "$synchronizer/*" [[$load getInst] getName]]} { set inner 0 }
        }
        if {$inner} { dict set held_nets [$net getName] $net }
    }
}

# 4x drive for the gates that drive an inner net, before they are held
set sized 0
foreach net [dict values $held_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [[$inst getMaster] getName] -> base drive]} continue
        if {$drive >= 4} continue
        set strong [[ord::get_db] findMaster ${base}_4]
        if {$strong eq "NULL"} { error "keep_synchronizers: no ${base}_4 for [$inst getName]" }
        $inst setDoNotTouch 0
        if {![$inst swapMaster $strong]} { error "keep_synchronizers: [$inst getName] cannot become a ${base}_4" }
        $inst setDoNotTouch 1
        incr sized
    }
}
dict for {name net} $held_nets { $net setDoNotTouch 1 }
# Each synchronizer maps to four gates with three nets between them.
if {$held_cells != 12 || [dict size $held_nets] != 9} {
    error "keep_synchronizers: $held_cells gates and [dict size $held_nets] inner nets, not 12 and 9"
}
puts "keep_synchronizers: $held_cells gates ($sized sized to 4x) and [dict size $held_nets] inner nets set dont_touch"
