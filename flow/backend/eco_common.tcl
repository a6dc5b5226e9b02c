# ECO on the routed database: session set-up and the steps both sessions use

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PQR_ROOT)/flow/backend/reset_trees.tcl
set work $::env(RESULTS_DIR)
file mkdir $work

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PQR_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(PQR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Cell state before the edits: master, location, orientation and placement
# status. The status is put back after every legalization, so that tap
# cells stay LOCKED and the scripted placements stay FIRM (run r11's ECO
# left taps PLACED, and the antenna rounds' legalization then moved them).
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc restore_status {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name]} {
            set status [lindex [dict get $::before $name] 3]
            if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
        }
    }
}

# Holds every placed cell, so that a legalization moves only the cells
# left out: new ones, and those whose master changed. Returns the cells it
# held, for release_cells.
proc hold_cells {movable} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc release_cells {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
    restore_status
}

# The state after a pass becomes the reference for the next, with the
# placement status of the start kept.
proc rebase {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set status [expr {[dict exists $::before $name] ? [lindex [dict get $::before $name] 3] : [$inst getPlacementStatus]}]
        dict set ::before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status]
    }
}

# Cells that were changed: new, resized or moved since the start.
proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $::before $name] && [lrange [dict get $::before $name] 0 2] eq $now} continue
        dict set changed $name $inst
    }
    return $changed
}

# Wires of every net on the given cells go, so that the router connects
# them afresh. A net whose wire stays while the global router moves its
# guides can be left open (run r11: four clock nets).
proc unroute_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# Trunk rules
# With the clock trunk rule on, the global router's incremental route after
# antenna repair stopped with GRT-0183 (heap underflow in 3D maze routing)
# on a leaf clock net and lost the detailed route (run r11). The rule is
# therefore off while the global router works and on while the detailed
# router works, so a rerouted trunk net gets its 0.60 um wire again.
set trunk_rule ""
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set trunk_rule $rule
        lappend trunk_nets $net
    }
}
if {$trunk_rule eq ""} {
    error "eco: no net carries the clock trunk rule"
}
proc trunk_rules {on} {
    foreach net $::trunk_nets {
        $net setNonDefaultRule [expr {$on ? $::trunk_rule : "NULL"}]
    }
}
puts "eco: [llength $trunk_nets] nets under [$trunk_rule getName]"

# A net left without a wire stops the ECO: in run r24, trunk nets without
# guides were skipped by the router and the ECO went on with 372 of them
# open.
proc route {} {
    trunk_rules 1
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    trunk_rules 0
    set open {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        lappend open [$net getName]
    }
    if {[llength $open]} {
        error "eco: [llength $open] nets have no wire after the route: [lrange $open 0 9]"
    }
}

# Outputs whose last buffer stands far from the pin
# write_timing_model lumps an output's load at the last buffer and leaves
# out the wire's resistance to the pin, so an abstract reads the output's
# clock-to-output early by the wire's R times the added load. In run r11 the
# bypass outputs [112] and [119] had a buffer 1.25 mm away on met1 (about
# 2.1 kOhm) and their ss views were 20.6 to 26 ps early. Each output whose
# driver is farther than REACH um from its pin takes a buffer at the pin.
proc buffer_far_outputs {reach_um} {
    set units [$::block getDbUnitsPerMicron]
    set core [$::block getCoreArea]
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lassign [$driver getLocation] dx dy
        if {abs($px - $dx) + abs($py - $dy) <= $reach_um * $units} continue
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - 10 * $units) / double($units)}]
        set y [expr {min(max($py, [$core yMin]), [$core yMax] - 3 * $units) / double($units)}]
        # No bracket in the name: run r12 named these buffers after their
        # ports (bypass_out_data[81]_pin_buffer22729), and a bracket inside
        # an instance name does not survive the SPEF round trip, so 256
        # nets read without parasitics at sign-off.
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
            -buffer_name pin_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        incr count
    }
    return $count
}

source $::env(PQR_ROOT)/flow/backend/stuck_nets.tcl

# Parasitics by corner, extracted in a session of their own because
# extract_parasitics drops the router's patches from the database.
proc read_parasitics {folder} {
    read_spef -corner slow $folder/ss_100C_1v60.spef
    read_spef -corner fast $folder/ff_n40C_1v95.spef
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance
}

# Timing repair
# Buffer removal is left out: with the leaf splits and pin buffers in,
# its incremental route update stopped with GRT-0703 (no segment at the
# pin position). A repair that stops anyway is logged, and the routed
# result is judged by sign-off.
proc repair {args} {
    if {[catch {repair_timing {*}$args -skip_gate_cloning -verbose} message]} {
        puts "eco: repair_timing $args stopped: $message"
    }
}

# Reset branches to the output registers
# The flow buffers each reset tree for slew alone, as a chain across the
# core, and a register behind an output port must settle within the port's
# budget after a reset asserts (run r30: u_rst_core to s_prevline_tready
# -0.858 ns at ss aged, 4.4 ns of tree, 1.4 ns of removal to spare at ff).
# Each such register's clear pin leaves the tree for a branch of its own
# from the synchronizer's output, one buf_8 for up to 8 pins at their centre.
proc reset_output_branches {} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set made 0
    foreach synchronizer {u_rst_core u_rst_lite u_rst_bypass} {
        set stage [lsearch -inline -glob [lmap inst [$::block getInsts] {$inst getName}] "$synchronizer/second_stage*"]
        if {$stage eq ""} { error "eco: no second stage in $synchronizer" }

        # clear pins of registers that reach an output port
        set points {}
        foreach net [reset_tree_nets $synchronizer] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
                # A branch from the placement (flow/reset_output_branches.tcl) stays.
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [regexp "^${synchronizer}_output_branch_\\d+\$" [[$driver getInst] getName]]} continue
                set inst [$iterm getInst]
                set q [$inst findITerm Q]
                if {$q eq "NULL"} continue
                set outputs 0
                foreach pin [get_fanout -from [get_pins "[$inst getName]/Q"] -flat -endpoints_only] {
                    if {[$pin is_top_level_port]} { set outputs 1 }
                }
                if {!$outputs} continue
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }

        # root: the net that the synchronizer's last cell drives, found
        # upstream from a clear pin through the tree's buffers. A net nearer
        # the second stage would skip the test-mode mux, so that the branch
        # follows the scan flop of the second stage while shifting.
        if {![llength $points]} continue
        set root [[lindex $points 0 2] getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [[$root getFirstOutput] getInst]
            if {[string match "$synchronizer/*" [$driver getName]]} break
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$driver getMaster] getName]]} {
                error "eco: [$driver getName] stands between $synchronizer and its clear pins"
            }
            set root [[$driver findITerm A] getNet]
        }
        if {![string match "$synchronizer/*" [[[$root getFirstOutput] getInst] getName]]} {
            error "eco: no net of $synchronizer drives its clear pins"
        }
        puts "eco: $synchronizer branches from [$root getName], driven by [[[$root getFirstOutput] getInst] getName]"

        # one branch buffer a cluster
        foreach cluster [split_points $points 8] {
            set name "${synchronizer}_branch_$made"
            set inst [odb::dbInst_create $::block $master $name]
            set branch [odb::dbNet_create $::block "${name}_net"]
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
            puts "eco: $name takes [llength $cluster] clear pins off the $synchronizer tree"
            incr made
        }
    }
    global_connect
    return $made
}

# Reset assertion reaches an output through a branch, the register's clear
# arc and its output wire. On run r30's database with the branches rooted at
# the test-mode mux this left -0.017 ns at ss aged (scan_out[7]), where the
# repairs had put a buf_2 between the mux and the branch buffer. So every
# buffer from the mux down to a branch buffer is made at least a buf_8, and
# the branch buffers buf_16.
proc strengthen_branches {} {
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set strongest [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    set sized 0
    foreach inst [$::block getInsts] {
        if {![regexp {^u_rst_(core|lite|bypass)(_output)?_branch_\d+$} [$inst getName]]} continue
        set synchronizer [regsub {(_output)?_branch_\d+$} [$inst getName] ""]
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
            if {![$inst swapMaster $strongest]} { error "eco: [$inst getName] cannot become a buf_16" }
            incr sized
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        for {set depth 0} {$depth < 64 && $driver ne "NULL"} {incr depth} {
            set cell [$driver getInst]
            if {[string match "$synchronizer/*" [$cell getName]]} break
            set master [[$cell getMaster] getName]
            if {![regexp {__(buf|clkbuf)_(\d+)$} $master -> kind drive]} {
                error "eco: [$cell getName] ($master) stands between $synchronizer and [$inst getName]"
            }
            if {$drive < 8} {
                if {![$cell swapMaster $strong]} { error "eco: [$cell getName] cannot become a buf_8" }
                incr sized
            }
            set driver [[[$cell findITerm A] getNet] getFirstOutput]
        }
    }
    return $sized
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

# Hold repair with the reset trees held. repair_timing mends a removal miss
# with a delay cell on the tree's trunk, which every reset-assertion path
# through a clear arc then carries (run r28: 1.3 ns at ss on the trunks of
# u_rst_core and u_rst_lite put the reset-path check 1.27 ns short), so the
# clear pins that still miss removal take a delay of their own below.
proc repair_hold {margin} {
    set held [with_reset_trees_held {repair -hold -hold_margin $margin}]
    puts "eco: hold repaired with $held reset tree nets held"
}

# Stubborn hold endpoints take a delay cell of their own. A clear or set
# pin, which the held reset trees leave to this step, takes the smallest of
# the delay steps that meets removal with the hold margin, since its delay
# lies on every reset-assertion path through that register.
proc stubborn_hold {margin} {
    set stubborn 0
    # Path ends do not outlive the next search, but their pins do.
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 400 -slack_max $margin] {
        set name [get_full_name [$path pin]]
        set clear [regexp {/(RESET_B|SET_B)$} $name]
        if {$clear || [sta::time_sta_ui [$path slack]] < 0.0} { dict set pins $name [$path pin] }
    }
    dict for {name pin} $pins {
        if {![regexp {/(D|SCD|SCE|DE|RESET_B|SET_B)$} $name]} continue
        if {[regexp {/(RESET_B|SET_B)$} $name]} {
            set steps {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
            set target $margin
        } else {
            set steps {sky130_fd_sc_hd__dlygate4sd3_1}
            set target 0.0
        }
        set made [insert_buffer -buffer_cell [lindex $steps 0] -load_pins $pin \
            -buffer_name eco_hold_$::stubborn_count -net_name eco_hold_net_$::stubborn_count]
        incr ::stubborn_count
        incr stubborn
        foreach cell [lrange $steps 1 end] {
            set slack [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
            if {[sta::time_sta_ui $slack] >= $target} break
            # By name: with the slow and fast libraries loaded, get_lib_cells
            # gives two cells, which replace_cell refuses (STA-0116).
            replace_cell [get_full_name $made] $cell
        }
        set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]]
        puts [format "eco: %s takes %s, %.3f ns" $name [[[sta::sta_to_db_inst $made] getMaster] getName] $slack]
    }
    return $stubborn
}
set ::stubborn_count 0

# Legalizes the changed cells with every other cell held, reroutes the
# nets of the changed cells whole, and routes.
proc legalize_and_route {label {padding 1}} {
    set changed [changed_cells]
    set held [hold_cells $changed]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $padding -right $padding
    # Without the tie cells' padding the changed cells take a site each side,
    # so that none lands against a tie cell (npc.2 in run r30's round 2).
    if {!$padding} {
        dict for {name inst} $changed { dpl::set_padding_inst $inst 1 1 }
    }
    detailed_placement
    if {!$padding} {
        dict for {name inst} $changed { dpl::set_padding_inst $inst 0 0 }
    }
    release_cells $held
    check_placement -verbose
    # Cells that the legalizer moved count as changed too.
    set changed [changed_cells]
    set count [unroute_nets_of [dict values $changed]]
    puts "eco: $label: [dict size $changed] cells changed, $count nets to reroute"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$label.rpt
    route
}

# Antennas
# Every placed cell is held, so the repair's legalization places only the
# diodes (run r11's rounds moved 143,860 cells, taps among them). A net
# that takes a diode is rerouted whole. The repair runs one iteration a
# round, as the global router asks when its source is the detailed route.
proc antenna_rounds {label} {
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        set present {}
        foreach inst [$::block getInsts] { dict set present [$inst getName] 1 }
        set held [hold_cells {}]
        repair_antennas -iterations 1 -ratio_margin 30
        release_cells $held
        set diodes {}
        foreach inst [$::block getInsts] {
            if {![dict exists $present [$inst getName]]} { lappend diodes $inst }
        }
        set count [unroute_nets_of $diodes]
        puts "eco: $label antenna round $round: [llength $diodes] diodes, $count nets to reroute"
        route
    }
}

# Clock balance on extracted arrivals
# The routed tree's wires move its arrivals from the placement estimates
# that the tree was balanced on: run r17's second session found subtrees up
# to 0.62 ns before clk's latest register at ss and added 154 pad stages.
# Every subtree whose latest register is more than LIFT ns early first
# takes a slower cell of the clkdlybuf4s family in place of a tree buffer
# it already has, as the tree's own balance does, which adds no stage and
# no net. Pad stages at the input of its highest repeater or gate take only
# what the swaps leave, so nothing later moves. The swaps keep the
# extracted parasitics, since a swap changes no wire.
# Arrivals are late arrivals, about 1.09 times the midway figure that the
# clock report judges, and a stage rounds to within half a pad (0.14 ns),
# so LIFT is 0.30 ns: at most about 0.40 ns of midway spread below the
# latest. Antenna diodes on the clock nets are no sinks: the tree's walk
# counts every other input pin, and in a trial on run r15's first-session
# result the diodes on trunk nets (from 1.15 ns) took 380 pad stages of
# their own.
source $::env(PQR_ROOT)/flow/backend/clock_balance.tcl
proc balance_refresh {} {}
rename balance_tree balance_tree_with_diodes
proc balance_tree {ports} {
    lassign [balance_tree_with_diodes $ports] roots children sinks
    dict for {node pins} $sinks {
        dict set sinks $node [lsearch -all -inline -not -glob $pins */DIODE]
    }
    list $roots $children $sinks
}

# Clock slew guard on extracted parasitics
# The tree's swaps to slower cells were judged on placement estimates. On
# run r18's routed database one clkdlybuf4s15_2 leaf cell (clock_leaf_clk_110,
# 28 fF) drove its six registers at 0.237 ns at ss and 155.6 ps at tt,
# over sign-off's 150 ps for register clock pins at tt. The same database
# gives at least 1.588 times the tt slew at ss on every register clock pin
# over 120 ps at tt, so the tree's own limit of PQR_CLOCK_SLEW (0.23 ns at
# ss) keeps a pin within 145 ps at tt. Every cell of the swap list that
# drives a register's clock pin, whoever placed or swapped it, whose output
# is over that limit on the extracted
# parasitics steps to the next faster cell of drive 2 or more (a clkbuf_4
# steps to a clkbuf_8), until none is over; the pad stages that follow in
# eco_balance take up the arrival that a step gives back. Every other cell
# of the clock trees (the upper levels, SRAM leaf cells, swapped and pad
# cells) is held the same way to PQR_CLOCK_TREE_SLEW at ss, which keeps the
# extracted slew within the SDC's 0.40 ns on clock paths; there a clkbuf_2
# steps to a clkbuf_4 and a clkbuf_8 to a clkbuf_16. A clkbuf_16 over it has
# no faster cell: it is reported, left out of the count and left for the
# clock slew check to judge. With check set, nothing is swapped and the count
# of cells over their limit that have a faster cell is returned.
proc clock_slew_guard {limit {check 0}} {
    set tree_limit $::env(PQR_CLOCK_TREE_SLEW)
    set delays {}
    foreach {cell delay} $::env(PQR_CLOCK_SWAP_CELLS) { dict set delays $cell $delay }
    set faster [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]
    set tree_faster [dict create sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 {}]
    dict for {cell delay} $delays {
        set best ""
        dict for {other other_delay} $delays {
            if {$other_delay >= $delay || [string match *_1 $other]} continue
            if {$best eq "" || $other_delay > [dict get $delays $best]} { set best $other }
        }
        if {$best ne ""} { dict set faster $cell $best }
    }
    set total 0
    foreach pass {1 2 3 4} {
        set count 0
        foreach inst [$::block getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $faster $master] && ![dict exists $tree_faster $master]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[[$output getNet] getSigType] ne "CLOCK"} continue
            # A cell that drives a register's clock pin is held to limit,
            # every other clock cell to the tree's limit.
            set register 0
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                    && ![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
                    set register 1
                    break
                }
            }
            if {$register} {
                if {![dict exists $faster $master]} continue
                set cell_limit $limit
                set step [dict get $faster $master]
            } else {
                set cell_limit $tree_limit
                set step [expr {[dict exists $faster $master] ? [dict get $faster $master] : [dict get $tree_faster $master]}]
            }
            # The database's name keeps its escapes for the pin search;
            # replace_cell takes the plain name, as in balance_swap.
            set slew [get_property [get_pins [$inst getName]/X] slew_max]
            if {$slew <= $cell_limit} continue
            set name [string map {\\ {}} [$inst getName]]
            if {$step eq ""} {
                # No faster cell: left for the clock slew check to report
                puts [format "eco: clock slew guard: %s %.3f ns at ss over %.2f ns, %s has no faster cell" \
                    $name $slew $cell_limit $master]
                continue
            }
            incr count
            if {$check} continue
            replace_cell $name $step
            puts [format "eco: clock slew guard: %s %.3f ns at ss, %s to %s" $name $slew $master $step]
        }
        incr total $count
        if {$check || !$count} break
    }
    return $total
}

proc eco_balance {first_pad} {
    set lift 0.30
    set ports {clk lite_clk}
    balance_swap $ports [expr {$lift - 0.05}] $::env(PQR_CLOCK_SWAP_CELLS) $::env(PQR_CLOCK_SWAP_LOAD) \
        $::env(PQR_CLOCK_SLEW)
    set guarded [clock_slew_guard $::env(PQR_CLOCK_SLEW)]
    puts "eco: clock slew guard: $guarded steps to faster cells"

    # After replace_cell, insert_buffer stops with EST-0104 (inconsistent
    # parasitics state) until the parasitics are read afresh.
    if {[dict size $::balance_swaps] || $guarded} {
        estimate_parasitics -placement
        read_parasitics $::env(PQR_ECO_SPEF)
    }
    set ::balance_count $first_pad
    set ::balance_pads {}
    foreach inst [$::block getInsts] {
        if {[string match clock_pad_* [$inst getName]]
            && [[$inst getMaster] getName] eq $::env(PQR_CLOCK_PAD_CELL)} {
            lappend ::balance_pads [$inst getName]
        }
    }
    set stage [expr {[llength $::balance_pads] ? [balance_stage] : $::env(PQR_CLOCK_PAD_NS)}]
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
    puts "eco: [dict size $::balance_swaps] clock cells swapped, [llength $::balance_pads] clock pad stages in"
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
proc adopt_trunk_nets {} {
    set added 0
    foreach net [clock_trunk_nets] {
        if {[lsearch -exact $::trunk_nets $net] >= 0} continue
        lappend ::trunk_nets $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr added
    }
    return $added
}

# Every trunk net is routed whole by the session that routes
# Wires that a trunk net kept from the routed database came out of the
# ECO's detailed routes altered though the net was never sent to the
# router: in run r20's first session clock_tree_clk_182_net went from 418
# to 412 wire shapes and clock_tree_clk_77_net from 1,000 to 1,046, and
# sign-off found both open (clock_tree_clk_181/A and clock_tree_clk_73/A
# cut off, LVS and routing) with three met3 pieces under the minimum area;
# clknet_0_bypass_clk, also kept, had 147 met3 spacing errors against a
# net rerouted beside it. The routed database before the ECO passes
# sign-off's routing item. Run r19's repair round stopped with DRT-0206 on
# the same clock_tree_clk_182_net, and run r17's second session met four
# such nets; runs r12 to r17, which routed every trunk net whole in their
# last routing session, passed LVS and DRC. Each session that routes
# therefore drops every trunk net's wire before its first route, and the
# router lays them again under the rule.
proc reroute_trunk_nets {} {
    set count 0
    foreach net $::trunk_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
