# Global routing with the repairs kept
# The stock step routes with -allow_congestion but ends its incremental
# routes after each repair without it, so the two met2 gcells at the top of
# u_mem_prev, which keep an overflow of 2 after 30 iterations, stop it with
# GRT-0232 and every repair on the global routes is lost. This step runs
# the same sequence from the clock-tree database with congestion allowed in
# the incremental routes too, and leaves those two gcells to the detailed
# router, which has the exact tracks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PQR_ROOT)/flow/backend/pre_global_route.tcl

# first routes
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 30 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slew, capacitance and fanout on the global routes
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold on the global routes, with the clear arcs in the search
estimate_parasitics -global_routing
set ::sta_preset_clear_arcs_enabled 1
repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas are only reported here: repair_antennas reroutes incrementally
# without -allow_congestion and stops with GRT-0232 as well, so the
# antenna repair after detailed routing takes them.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
