# Timing ECO on the routed database, second session
# The first session's reroutes, leaf splits and diodes change the wires and
# clock arrivals that its repairs saw (its new nets had no parasitics), so
# its result is extracted again and repaired once more here: slew and
# capacitance, setup, hold, then routes and antennas as before.

source $::env(PQR_ROOT)/flow/backend/eco_common.tcl
source $::env(PQR_ROOT)/flow/backend/clock_balance.tcl
# Clear arcs in the search for every repair of this session, as in the flow
set ::sta_preset_clear_arcs_enabled 1

trunk_rules 0
global_route -start_incremental
# Nets that the repairs make or change need a wire estimate; the extracted
# parasitics cover only the nets of the first session's result. Without an
# estimate (run r15) the repairs saw no wire on their own nets: repair_design
# hung clkbuf_1 repeaters on 800 um runs to the east bypass pins (3.72 ns,
# 202 fF), and every rebuffering move of repair_timing stopped with RSZ-0075
# (357 times; the first session, which estimates, had none), among them the
# u_rst_lite drivers of the reset path that then missed by 0.042 ns. The
# estimate goes first and the extracted parasitics over it, as in the first
# session, so untouched nets keep their extracted values.
estimate_parasitics -placement
read_parasitics $::env(PQR_ECO_SPEF)

# Clock balance on extracted arrivals
# The first session's leaf splits give each copy of a leaf buffer a share
# of its load, so the clock gates and subtrees on a copy arrive early: in
# run r15, 49 registers below leaf_split_6 came 0.37 ns early and clk's
# spread at ss was 0.827 ns against the plan's 0.5 ns. Every subtree whose
# latest register is more than LIFT ns before the latest register of clk
# and lite_clk takes pad stages at the input of its highest repeater or
# gate (the procedures of the tree's balancing), so nothing later moves.
# The pad delay is the median of the tree's own pads, read on extracted
# parasitics; a second pass takes what the first left. Arrivals are late
# arrivals, about 1.09 times the midway figure that the clock report
# judges, and a stage rounds to within half a pad (0.14 ns), so LIFT is
# 0.30 ns: at most about 0.40 ns of midway spread below the latest.
# Antenna diodes on the clock nets are no sinks: the tree's walk counts
# every other input pin, and in a trial on run r15's first-session result
# the diodes on trunk nets (from 1.15 ns) took 380 pad stages of their own.
rename balance_tree balance_tree_with_diodes
proc balance_tree {ports} {
    lassign [balance_tree_with_diodes $ports] roots children sinks
    dict for {node pins} $sinks {
        dict set sinks $node [lsearch -all -inline -not -glob $pins */DIODE]
    }
    list $roots $children $sinks
}
proc eco_clock_balance {ports lift} {
    set ::balance_count 100000
    set ::balance_pads {}
    foreach inst [$::block getInsts] {
        if {[string match clock_pad_* [$inst getName]]
            && [[$inst getMaster] getName] eq $::env(PQR_CLOCK_PAD_CELL)} {
            lappend ::balance_pads [$inst getName]
        }
    }
    set stage [balance_stage]
    lassign [balance_latest $ports] earliest latest
    set target [expr {$latest - $lift}]
    puts [format "eco: clock balance on %s: late arrivals %.3f to %.3f ns, target %.3f ns, pad stage %.3f ns" \
        [join $ports {, }] $earliest $latest $target $stage]
    set ::balance_pads {}
    foreach pass {1 2} {
        set inserted [balance_pass $ports $target $stage 1]
        lassign [balance_latest $ports] earliest now
        puts [format "eco: clock balance pass %d: %d pad stages, late arrivals now %.3f to %.3f ns" \
            $pass $inserted $earliest $now]
        if {[llength $::balance_pads]} { set stage [balance_stage] }
    }
    return [llength $::balance_pads]
}
puts "eco: [eco_clock_balance {clk lite_clk} 0.30] clock pad stages in"

# Wire measures for the SRAM read-data nets below
proc wire_length {net} {
    set length 0
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} { incr length [expr {max([$box getDX], [$box getDY])}] }
        }
    }
    return [expr {double($length) / $::units}]
}
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
}

# Repairs
# Setup is repaired to a margin: in run r12 the reroute and antenna rounds
# that follow the repairs moved the worst setup endpoint from +0.002 to
# -0.047 ns (m_recon_tready to u_core/m_recon_tvalid) and the reset-path
# check's worst from above zero to -0.006 ns. The margin is twice that
# loss. Slew and capacitance are repaired once more after the timing
# repairs, since run r12's hold cells and setup buffers, placed after the
# only repair_design, drove nets up to 1.38 ns (hold23549).
# Hold takes 0.05 ns more than the flow's margin: the reroute and antenna
# rounds after the repairs took run r16's u_core/u_beat_fifo/ring[11] from
# its margin to 0.000 ns at ff aged. The slew margin covers the routed
# detours of the new nets, which the estimate does not see: the bypass
# nets through the east corridor came out 0.76 to 1.01 ns after a repair
# to 10% in run r16, about a third over the 0.75 ns limit.
set setup_margin 0.1
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
repair_design -slew_margin 35 -cap_margin 10
buffer_stuck_nets
repair -setup -setup_margin $setup_margin -skip_buffer_removal
repair -hold -hold_margin $hold_margin
repair -setup -setup_margin $setup_margin -skip_buffer_removal
repair_design -slew_margin 35 -cap_margin 10
buffer_stuck_nets
report_worst_slack -max
report_worst_slack -min

# Stubborn hold endpoints take a delay cell of their own. repair_timing
# leaves removal checks alone, so a clear pin that the reset tree reaches
# too soon after the clock edge gets one too; recovery has ns to spare.
set stubborn 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
    set pin [$path pin]
    if {![regexp {/(D|SCD|SCE|DE|RESET_B|SET_B)$} [get_full_name $pin]]} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
        -buffer_name eco_hold_$stubborn -net_name eco_hold_net_$stubborn
    incr stubborn
}
puts "eco: $stubborn delay cells on stubborn hold endpoints"

# SRAM read-data detours
# In runs r12 and r15 six dout1 nets of LEFT and PREV ran 253 to 586 um of
# wire (mostly met1) for spans of 85 to 121 um, and their pins carried up
# to 91.9 fF against the macro's 27.56 fF. Such a net goes back to the
# global router (a load is reconnected, which marks it for the incremental
# route) and loses its wire. A buf_2 at each far read-data pin (61 of them)
# was tried in run r16's first start: in the strip above the top SRAMs it
# left the global route congested, and the detailed route after the first
# antenna round stopped on congested guides (DRT-0352).
set detours {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set length [wire_length $net]
        set reach [span $net]
        if {$length <= 2 * $reach + 50} continue
        puts [format "eco: %s/%s runs %.0f um for a span of %.0f um, routed again" [$inst getName] \
            [[$iterm getMTerm] getName] $length $reach]
        lappend detours $net
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
                break
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
}

# Trunk nets without the rule
# The trunk report takes every clock net that drives a repeater or a clock
# gate of the tree.
# In run r12 ten such nets had no rule: the clock ports' own nets, which
# the input buffers turned into trunk links, and seven leaf-split nets that
# drive repeaters. Their wires (42 pieces at 0.30 um on met3) made 152 of
# the report's deviations. They join the trunk nets here.
proc clock_trunk_nets {} {
    set repeater {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s\d+)_\d+$}
    set gate {^sky130_fd_sc_hd__s?dlclkp_\d+$}
    set queue [lmap port {clk lite_clk bypass_clk} {[$::block findBTerm $port] getNet}]
    set seen {}
    set trunks {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set next NULL
            if {[regexp $repeater $master] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
                if {$next ne "NULL"} {
                    foreach load [$next getITerms] {
                        if {[$load isInputSignal]} { set trunk 1 }
                    }
                }
            } elseif {[regexp $gate $master] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    foreach load [$next getITerms] {
                        if {[$load isInputSignal]} { set trunk 1 }
                    }
                }
            }
            if {$next ne "NULL"} { lappend queue $next }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}
set added 0
foreach net [clock_trunk_nets] {
    if {[lsearch -exact $trunk_nets $net] < 0} {
        lappend trunk_nets $net
        incr added
    }
}
puts "eco: $added trunk nets without the rule take it"

# Four trunk nets of the predictor's gated clocks kept wires from the first
# session with pieces that the detailed router found unconnected, and its
# connectivity check stopped the route (DRT-0206, 2 to 13 pins not
# reached), with the trunk rule on or off for rerouted nets. Every trunk
# net therefore loses its wire here and is routed whole under the rule.
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $trunk_nets] trunk nets to reroute whole"

# The first session's antenna rounds left diodes beside some tie cells, so
# the tie cells' padding would fail the legalizer's own check (DPL-0033).
# No tie cell is added here, so the padding goes.
legalize_and_route electrical 0
foreach net $detours {
    if {[$net getWire] eq "NULL"} { error "eco: [$net getName] was not routed again" }
    puts [format "eco: %s now runs %.0f um for a span of %.0f um" [$net getName] [wire_length $net] [span $net]]
}
antenna_rounds electrical

# Antenna nets that the diode rounds leave
# The repair adds no diode to a net that has one (GRT-0243). In run r15
# two 1.1 to 1.2 mm nets to east bypass-output pin buffers kept their
# violations through three rounds (met3 ratio 7786.73 against 6713.76, met1
# 2054.17 against 400). Each pin that still breaks a rule takes a buf_8
# halfway between its net's driver and itself, which halves the wire on its
# gate; the legalizer takes the buffer to the nearest free site. The new
# cells and their nets are then routed and the rounds run again. A clock
# net is not split, since a buffer there would move its registers' arrival.
proc split_antenna_nets {report} {
    set pins {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { dict set pins $pin 1 }
    }
    close $channel
    if {![dict size $pins]} { error "eco: $report names no pin of a violating net" }
    estimate_parasitics -placement
    set count 0
    foreach name [dict keys $pins] {
        set pin [get_pins [string map {\\ {}} $name]]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: antenna net [$net getName] is a clock net, left to the report"
            continue
        }
        set from ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lassign [$other getAvgXY] ok fx fy; set from [list $fx $fy] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$from eq ""} { error "eco: antenna net [$net getName] has no driver" }
        lassign [$iterm getAvgXY] ok tx ty
        set x [expr {([lindex $from 0] + $tx) / 2.0 / $::units}]
        set y [expr {([lindex $from 1] + $ty) / 2.0 / $::units}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] -load_pins $pin \
            -location [list $x $y] -buffer_name antenna_split_$::antenna_splits -net_name antenna_split_net_$::antenna_splits
        puts [format "eco: antenna net %s splits at %.0f %.0f um before %s" [$net getName] $x $y $name]
        incr ::antenna_splits
        incr count
    }
    return $count
}
set antenna_splits 0
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_left.log]} {
    rebase
    global_route -start_incremental
    split_antenna_nets $::env(REPORTS_DIR)/eco_antennas_left.log
    legalize_and_route antenna_split 0
    antenna_rounds antenna_split
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
trunk_rules 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
restore_status
check_placement

orfs_write_db $work/6_1_fill.odb
write_sdc -no_timestamp $work/6_1_fill.sdc
