# Timing ECO on the routed database, repair rounds
# Each round reads the last pass's result with its own extraction, so every
# diode and reroute of that pass is in the parasitics. A round that finds
# nothing to repair (no pin over its slew or capacitance limit at either
# corner, no setup or hold miss, no antenna, no read-data detour, no
# clock cell over the clock slew guard's limit, each as sign-off judges
# it, and the clock spread within its limit below) fills the rows and
# writes the final database. Any other round repairs
# what it found, reroutes and repairs antennas as the first session does,
# and its result is extracted and judged by the next round, so a net that
# takes a diode is repaired again. The last round writes the final
# database whatever is left, for sign-off to judge.
source $::env(PQR_ROOT)/flow/backend/eco_common.tcl
# The round judges and repairs without the clear arcs, as sign-off times
# the block (its sessions leave sta_preset_clear_arcs_enabled at OpenSTA's
# default, off); the paths that they add run from a reset's assertion
# through a register's clear pin, and the reset-path check judges the clear
# pins' recovery and removal. Run r19's round had them on, read -1.26 ns
# where sign-off read +0.095 ns on the same database, and its repairs
# changed 1,557 cells.
set ::sta_preset_clear_arcs_enabled 0

trunk_rules 0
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

set round $::env(PQR_ECO_ROUND)
set last $::env(PQR_ECO_LAST)

# Fill and supplies, then the final database
proc finish {} {
    trunk_rules 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    restore_status
    check_placement
    orfs_write_db $::work/6_1_fill.odb
    write_sdc -no_timestamp $::work/6_1_fill.sdc
}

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

# SRAM read-data detours
# In runs r12 and r15 six dout1 nets of LEFT and PREV ran 253 to 586 um of
# wire (mostly met1) for spans of 85 to 121 um, and their pins carried up
# to 91.9 fF against the macro's 27.56 fF. Such a net is routed again. A
# buf_2 at each far read-data pin (61 of them) was tried in run r16's first
# start: in the strip above the top SRAMs it left the global route
# congested, and the detailed route after the first antenna round stopped
# on congested guides (DRT-0352).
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
        puts [format "eco: %s/%s runs %.0f um for a span of %.0f um" [$inst getName] \
            [[$iterm getMTerm] getName] $length $reach]
        lappend detours $net
    }
}

# What is left
# Pins over their slew or capacitance limit, from the violator report.
# The run-time SRAM Liberty holds the macros' address and write-mask pins to
# 0.10 ns (the macro's own 0.04 ns is out of any cell's reach), which the
# flow's repairs aim at; sign-off holds those pins to the SDC's 0.75 ns
# (listed as macro pins in the sign-off configuration). Such a pin between
# the two is counted apart and decides nothing. Returns the two counts.
# The SDC's limit is that of constraints/grade_set.tcl.
set sdc_max_transition 0.75
proc count_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set section ""
    set misses 0
    set sram_pins 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {![regexp {\(VIOLATED\)} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            close $channel
            error "eco: unread line in $file: $line"
        }
        if {$section eq "slew" && [regexp {/u_macro/(addr0|addr1|wmask0)\[\d+\]$} $pin]
            && $value <= $::sdc_max_transition} {
            incr sram_pins
        } else {
            incr misses
        }
    }
    close $channel
    if {$section eq ""} { error "eco: $file has no slew or capacitance section" }
    return [list $misses $sram_pins]
}
# The worst paths with the clear arcs on, as the flow's own repairs see
# them, go to a report of their own for the record; they decide nothing.
set ::sta_preset_clear_arcs_enabled 1
set clear_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/eco_round_${round}_clear_arc_paths.rpt
set ::sta_preset_clear_arcs_enabled 0
puts [format "eco: round %d with the clear arcs on: setup %.3f ns (not judged)" $round $clear_setup]

# sta::worst_slack_cmd gives seconds; run r19's round printed them as ns.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/eco_round_${round}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    >> $::env(REPORTS_DIR)/eco_round_${round}_paths.rpt
set left $::env(REPORTS_DIR)/eco_round_${round}_left.rpt
lassign [count_violators $left] misses sram_pins
puts "eco: round $round finds $sram_pins SRAM address or mask pins over 0.10 ns and within 0.75 ns (not judged)"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_round_${round}_antennas.log]
# Clock spread of clk and lite_clk on late arrivals, against the plan's
# 0.5 ns of skew at ss, which the clock report reads midway between early
# and late arrivals. Run r20's first-session result spread 0.571 ns late and
# 0.525 ns midway (clock report FAIL), about 1.09 to 1; the round balances
# again over 0.50 ns late, which keeps the midway figure near 0.46 ns.
set spread_limit 0.50
lassign [balance_latest {clk lite_clk}] earliest latest
set spread [expr {$latest - $earliest}]
set clock_slews [clock_slew_guard $::env(PQR_CLOCK_SLEW) 1]
puts [format "eco: round %d finds %d slew or capacitance pins, setup %.3f ns, hold %.3f ns, %d antenna nets, %d read-data detours, %d clock cells over %.2f ns (register drivers) or %.2f ns (the rest), clock spread %.3f ns" \
    $round $misses $setup $hold $antennas [llength $detours] $clock_slews $::env(PQR_CLOCK_SLEW) \
    $::env(PQR_CLOCK_TREE_SLEW) $spread]
if {$misses == 0 && $setup >= 0 && $hold >= 0 && $antennas == 0 && ![llength $detours] && !$clock_slews
    && $spread <= $spread_limit} {
    puts "eco: round $round has nothing to repair"
    finish
    exit
}

# Each repair below runs only for what the round found, so that a round
# changes no more than it must: run r19's round balanced the tree again and
# repaired every kind, sent 4,148 nets to the router and stopped there with
# DRT-0206 on a trunk net.
global_route -start_incremental
# Clock balance on extracted arrivals, when the slew guard steps a cell or
# the spread is over its limit
if {$clock_slews || $spread > $spread_limit} {
    eco_balance [expr {$round * 100000}]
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
set timing [expr {$setup < 0 || $hold < 0}]
if {$misses} {
    repair_design -slew_margin 35 -cap_margin 10
    buffer_stuck_nets
}
if {$timing} {
    repair -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_hold $hold_margin
    repair -setup -setup_margin $setup_margin -skip_buffer_removal
    # repair_design reads the global routes, and a net that a hold buffer
    # has just split has none for its new pins until the reroute below
    # (RSZ-0074 in run r28). The next round measures slew again on the
    # extracted database and repairs what is left.
    if {[catch {repair_design -slew_margin 35 -cap_margin 10} message]} {
        puts "eco: repair_design after the timing repairs stopped: $message"
    }
    buffer_stuck_nets
}
report_worst_slack -max
report_worst_slack -min

set ::stubborn_count [expr {$round * 1000}]
puts "eco: [stubborn_hold $hold_margin] delay cells on stubborn hold endpoints"

# Trunk nets that the changes made, or that lost a repeater, take the rule,
# and every trunk net is routed whole (reroute_trunk_nets gives the cause).
puts "eco: [adopt_trunk_nets] trunk nets without the rule take it"
puts "eco: [reroute_trunk_nets] trunk nets to reroute whole"

# A detour goes back to the global router (a load is reconnected, which
# marks it for the incremental route) and loses its wire.
foreach net $detours {
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
            break
        }
    }
    odb::dbWire_destroy [$net getWire]
}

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
if {$round >= $last} {
    puts "eco: round $round is the last, its result goes to sign-off as it is"
    finish
} else {
    trunk_rules 1
    orfs_write_db $work/eco_pass$round.odb
}
