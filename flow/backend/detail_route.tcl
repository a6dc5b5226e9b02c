# Detailed route, session 2: every other net, with the trunk wires held
# The stock step (ORFS detail_route.tcl) with the flow's arguments, on the
# database in which scripts/hold_trunks.py has encoded each routed trunk
# wire FIXED (the router neither lays it again nor writes over it) and
# added pqr_trunk_shadow, a special net of no pins whose boxes are the
# trunk wires at their true size (the router reads a regular wire at the
# layer's default width, 0.30 um for the 0.60 um trunk wire: run r23's
# width probe). Antenna repair stays with the ECO, as before.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_held.odb 5_1_grt.sdc
# grt::have_routes, which the stock step asks, is false here: the held
# trunk nets have no guides. Every other net with two pins or more must
# have them.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} {
    error "detail_route: $unguided nets to route have no guides"
}
if {[[ord::get_db_block] findNet pqr_trunk_shadow] eq "NULL"} {
    error "detail_route: the trunk wires are not held (no pqr_trunk_shadow)"
}
set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
log_cmd detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "detail_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route_held.odb
