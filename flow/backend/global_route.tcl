# Global routing with the repairs kept
# The stock step ends its incremental routes after each repair without
# -allow_congestion. This step runs the same sequence from the clock-tree
# database with congestion allowed in the incremental routes too, repairs
# slew and capacitance to a margin over the gap between estimates and
# extraction measured on run r17 (the plan, Routing) and repairs antennas,
# so that the diodes stand before detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PQR_ROOT)/flow/backend/pre_global_route.tcl
source $::env(PQR_ROOT)/flow/backend/stuck_nets.tcl
source $::env(PQR_ROOT)/flow/backend/reset_trees.tcl

proc count_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
    }
    return $count
}

proc incremental_route {label} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
}

# first routes
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 30 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slew, capacitance, fanout and long nets on the global routes
# In run r17, 263 of the 327 pins over the slew limit at ss on the routed
# database were over it on the global routes too: untimed nets of the
# predictor's multiplier trees, which repair_design passes over. They take
# a buffer here as they do in the ECO.
set slew_margin $::env(PQR_GRT_SLEW_MARGIN)
set cap_margin $::env(PQR_GRT_CAP_MARGIN)
set wire_length $::env(PQR_MAX_WIRE_LENGTH)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $wire_length -verbose
buffer_stuck_nets
incremental_route post_repair_design

# setup and hold on the global routes, with the clear arcs in the search
estimate_parasitics -global_routing
set ::sta_preset_clear_arcs_enabled 1
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning -verbose
with_reset_trees_held {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning -verbose}
incremental_route post_repair_timing

# antennas on the global routes
# The repair's own incremental routes stopped with GRT-0232 in run r18's
# first start: after the repairs' incremental routes, 55 gcells at the SRAM
# rows' edges (y = 504, 731 and 1,214 um) held one route over a capacity of
# 0 or 1 on the vertical layers, and two trunk-rule nets (clock_tree_clk_81
# and _151, whose rule the first route drops to clear its congestion) read
# 200 over their gcell. Congestion is allowed here as in the other
# incremental routes, and the detailed router takes those gcells.
set diodes [count_diodes]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
puts "global_route: [expr {[count_diodes] - $diodes}] diodes from the antenna repair"

# The diodes load their nets, so slew and capacitance are repaired again,
# and setup and hold after that. The long nets are not split again: in run
# r18's first pass the split found 268 nets whose wire buffers the timing
# repair had taken out, put 387 buffers back and left the SRAM address
# paths at -2.28 ns.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
buffer_stuck_nets
incremental_route post_repair_antennas
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning -verbose
with_reset_trees_held {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning -verbose}
incremental_route post_repair_antennas_timing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance
report_worst_slack -max
report_worst_slack -min
report_tns
puts "global_route: [count_diodes] diodes in the routed netlist"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
