# Reset clear paths
# OpenSTA leaves the clear arcs (RESET_B to Q) out of the search by default.
# With them in, the reset tree is repaired like a data path, so each clear
# reaches the ports and the register file within their budgets.
set ::sta_preset_clear_arcs_enabled 1
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Buffers and tie cells added since the power grid have no supply nets yet.
global_connect
