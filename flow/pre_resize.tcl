# Before the placement's repair: port nets that the flow's port buffering
# and repair_design leave as a chain or unbuffered
source $::env(PQR_ROOT)/flow/scan_enable_tree.tcl
source $::env(PQR_ROOT)/flow/test_mode_buffers.tcl
source $::env(PQR_ROOT)/flow/keep_synchronizers.tcl
source $::env(PQR_ROOT)/flow/reset_output_branches.tcl
