# After clock tree synthesis
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock sinks off the upper tree nets
source $::env(PQR_ROOT)/flow/backend/clock_leaves.tcl
clock_leaves_reattach

# lite_clk is timed as synchronous with clk, so the two trees are balanced
# together; bypass_clk is balanced on its own. The own trees are balanced
# by slower cells in early branches first, to within PQR_CLOCK_LIFT of the
# latest register, and pad stages take only what that leaves.
source $::env(PQR_ROOT)/flow/backend/clock_balance.tcl
balance_swap {clk lite_clk} $::env(PQR_CLOCK_LIFT) $::env(PQR_CLOCK_SWAP_CELLS) $::env(PQR_CLOCK_SWAP_LOAD) \
    $::env(PQR_CLOCK_SLEW)
clock_balance {clk lite_clk} [expr {$::env(PQR_CLOCK_LIFT) + 0.05}]
clock_balance {bypass_clk}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
puts "post_cts: clk mean [format %.2f [mean_clock_arrival clk slow]] ns, lite_clk mean [format %.2f [mean_clock_arrival lite_clk slow]] ns"

# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(PQR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clear arcs stay in the search, so the reset tree keeps its repair.
# Hold is repaired with the reset trees held (flow/backend/reset_trees.tcl).
set ::sta_preset_clear_arcs_enabled 1
repair_timing_helper -setup
source $::env(PQR_ROOT)/flow/backend/reset_trees.tcl
puts "post_cts: hold repaired with [with_reset_trees_held {repair_timing_helper -hold}] reset tree nets held"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
