# Detailed route, session 1: the clock trunk nets alone, on met3 and met4
# Every clock net under the trunk rule is routed by the detailed router,
# alone, on met3 and met4, reaching its pins by via stacks
# (flow/backend/route_trunks.tcl). The router keeps the layer range of its
# first call for the whole session (run r22), so the signal route runs in
# a session of its own (flow/backend/detail_route.tcl), with these wires
# held by scripts/hold_trunks.py (run r23).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::env(PQR_TRUNK_CLEAN) 1
source $::env(PQR_ROOT)/flow/backend/route_trunks.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_trunks.odb
