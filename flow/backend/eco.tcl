# Timing ECO on the routed database, first session
# Swaps cells the platform bars, buffers far outputs and the clock inputs
# that still lack a buffer at the pin, balances the tree and repairs on the
# routed database's extracted parasitics, reroutes the touched nets and
# repairs antennas. The result, eco_pass1.odb, is extracted again and goes
# to the repair rounds (eco_electrical.tcl).

source $::env(PQR_ROOT)/flow/backend/eco_common.tcl

trunk_rules 0
remove_fillers
global_route -start_incremental

# Cells the platform does not allow
# The tree's repair before the clock tree ran without the platform's
# dont-use list and placed a probec_p_8 in u_rate_estimate: its met5
# shapes sit between two met5 straps (m5.2 spacing) and its supply pins
# reach no rail (run r11). Each such buffer becomes a buf_8.
set swapped 0
set dont_use_patterns $::env(DONT_USE_CELLS)
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__probec?_p_8$} $master]} continue
    if {![$inst swapMaster $buffer]} {
        error "eco: [$inst getName] ($master) cannot become a buf_8"
    }
    incr swapped
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $master]} {
            error "eco: [$inst getName] is a $master, which the platform does not allow"
        }
    }
}
puts "eco: $swapped cells of the dont-use list swapped"

# The output buffers come before any parasitics estimate: net edits made
# after estimate_parasitics left insert_buffer with an inconsistent
# parasitics state (EST-0104). Leaf clock nets are no longer split, since
# every clock gate and leaf buffer drives one cluster.
read_spef -corner slow $::env(PQR_ECO_SPEF)/ss_100C_1v60.spef
puts "eco: [buffer_far_outputs 300] outputs take a buffer at the pin"

# Clock inputs
# The roots of the clk and lite_clk trees stand at their pins. The bypass
# tree's root buffer stands at the tree's centre, up to 1.4 mm from the
# clock pin, and the port's driver sees that wire alone (bypass_clk 0.38 pF
# against its 0.20 pF limit, 2.8 ns slew at ss). A clkbuf_16 at the pin, and
# one more every 500 um towards the root, take it over. The shift is the
# same for every register of a clock, but clk's root wire is long and
# lite_clk's short, so clk's root then takes pad stages back to lite_clk's
# mean. This runs on placement estimates, before the SPEF files are read,
# because the new nets have no extracted parasitics. The new nets are trunk
# nets and take the trunk rule. insert_buffer adds a suffix to the names it
# is given, so the new buffers are found by difference.
set present {}
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
foreach port {clk lite_clk bypass_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    # An antenna diode from the global route is no load here (run r18:
    # bypass_clk drove its root buffer and one diode, and kept 2.48 ns).
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal]
        && [[$iterm getMTerm] getName] ne "DIODE" ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        puts "eco: $port drives [llength $loads] pins, left as it is"
        continue
    }
    set pin [$bterm getBBox]
    set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set to [[[lindex $loads 0] getInst] getLocation]
    set distance [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($units)}]
    if {$distance < 50} {
        puts "eco: $port drives its root buffer at the pin, left as it is"
        continue
    }
    set count [expr {int(ceil($distance / 500.0))}]
    set core [$block getCoreArea]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {($index - 1.0) / $count}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $units) / double($units)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3 * $units) / double($units)}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -location [list $x $y] \
            -buffer_name ${port}_input_$index -net_name ${port}_input_net_$index
    }
    puts [format "eco: %s takes %d input buffers over %.0f um" $port $count $distance]
}

estimate_parasitics -placement
set pads 0
set gap [expr {[mean_clock_arrival lite_clk slow] - [mean_clock_arrival clk slow]}]
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
    set gap 0
} else {
    set location [lmap value [$root getLocation] {expr {double($value) / $units}}]
}
while {$gap > 0.12 && $pads < 12} {
    insert_buffer -buffer_cell $::env(PQR_CLOCK_PAD_CELL) -net [[[$root findITerm A] getNet] getName] \
        -load_pins [get_pins clkbuf_0_clk/A] -location $location \
        -buffer_name clk_root_pad_$pads -net_name clk_root_pad_net_$pads
    incr pads
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival lite_clk slow] - [mean_clock_arrival clk slow]}]
}
puts [format "eco: clk root takes %d pad stages, now clk %.3f and lite_clk %.3f ns" $pads \
    [mean_clock_arrival clk slow] [mean_clock_arrival lite_clk slow]]
foreach inst [$block getInsts] {
    if {[dict exists $present [$inst getName]]} continue
    lappend trunk_nets [[$inst findITerm X] getNet]
    puts "eco: [[lindex $trunk_nets end] getName] takes the trunk rule"
}
trunk_rules 0

puts "eco: [reset_output_branches] reset branches to output registers"
estimate_parasitics -placement
read_parasitics $::env(PQR_ECO_SPEF)

# Clock balance on the routed tree's extracted arrivals
eco_balance 100000
puts "eco: [adopt_trunk_nets] trunk nets without the rule take it"

# Repairs
repair_design -slew_margin 10 -cap_margin 10
buffer_stuck_nets
# Clear arcs stay in the search, as in the flow. Setup is repaired again
# after hold: run r11's hold repair put two delay cells on a path from
# u_rst_lite through a set pin into the clk registers, which then missed
# setup by 0.563 ns in the reset-path check.
set ::sta_preset_clear_arcs_enabled 1
repair -setup -setup_margin 0.0 -skip_buffer_removal
repair_hold $::env(HOLD_SLACK_MARGIN)
repair -setup -setup_margin 0.0 -skip_buffer_removal
puts "eco: [stubborn_hold $::env(HOLD_SLACK_MARGIN)] delay cells on stubborn hold endpoints"
puts "eco: [strengthen_branches] buffers on the reset branches sized up"

puts "eco: [adopt_trunk_nets] trunk nets without the rule take it"
puts "eco: [reroute_trunk_nets] trunk nets to reroute whole"
legalize_and_route timing
orfs_write_db $work/eco_routed.odb
antenna_rounds timing

trunk_rules 1
orfs_write_db $work/eco_pass1.odb
