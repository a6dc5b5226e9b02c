# Reset clear paths
# OpenSTA leaves the clear arcs (RESET_B to Q) out of the search by default.
# With them in, the reset tree is repaired like a data path, so each clear
# reaches the ports and the register file within their budgets.
# Gate cloning stays off, as in every repair of the flow (config.mk,
# SKIP_GATE_CLONING).
# This step of the flow sets no dont-use list of its own, and without one
# repair_timing took probe cells, whose met5 shapes the grid does not reach.
set ::sta_preset_clear_arcs_enabled 1
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# Buffers and tie cells added since the power grid have no supply nets yet.
global_connect
