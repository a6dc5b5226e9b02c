# Before global routing
source $::env(PQR_ROOT)/flow/pad_ties.tcl

global_connect
detailed_placement
check_placement -verbose

# Lighter met3 and met4 adjustments leave room in the SRAM channels.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Clock nets take met3 and met4 guides from the first route, with the
# trunk rule's width counted.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PQR_ROOT)/flow/backend/clock_trunk_rule.tcl
