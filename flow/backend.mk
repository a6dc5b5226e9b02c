# pqr clock tree, routing and finishing
export PQR_SDC = $(PQR_ROOT)/constraints/func.sdc
export PQR_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt

# repair
# Nets longer than this take a buffer in the repairs before the tree and on
# the global routes: up to it one diode covers the smallest input on met3,
# and a buf_2 drives it within the slew margin at ss (the plan, Routing).
export PQR_MAX_WIRE_LENGTH = 300

# clock tree
export PRE_CTS_TCL = $(PQR_ROOT)/flow/backend/pre_cts.tcl
export POST_CTS_TCL = $(PQR_ROOT)/flow/backend/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PQR_CLOCK_SLEW = 0.23
# The ECO's slew guard holds every other clock cell to this at ss on the
# extracted parasitics, within the SDC's 0.40 ns on clock paths.
export PQR_CLOCK_TREE_SLEW = 0.36
# Clock pad stages, and a first guess at their delay at the slow corner
# that is long enough to round every first chain down
export PQR_CLOCK_PAD_CELL = sky130_fd_sc_hd__clkbuf_4
export PQR_CLOCK_PAD_NS = 0.30
export PQR_CLOCK_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
# Own clk and lite_clk trees: gate copies and leaf buffers for clusters of
# about the tree builder's size, then groups of leaf cells on level 1
# buffers, and quarters of the core from level 2 boxes of at most
# PQR_CLOCK_BOX um up to the port.
export PQR_CLOCK_LEAF_SIZE = 16
export PQR_CLOCK_LEAF_SPAN = 100
# Loads for 150 ps at the clock pins at tt: a leaf cell (sdlclkp_4 or
# clkbuf_4) and a level 1 clkbuf_16, whose loads are gate clock pins
export PQR_CLOCK_LEAF_LOAD = 0.040
export PQR_CLOCK_BRANCH_LOAD = 0.110
# A clock port's way to the top level's buffer, and a spine of the upper
# levels, take a repeater for every this many um: a clkbuf_16 drives 800 um
# of the clock wire within the sizes' slew below (two top-level spines of
# 1,190 and 1,220 um read 0.40 and 0.41 ns at ss on placement estimates).
export PQR_CLOCK_TRUNK_STEP = 800
export PQR_CLOCK_SPINE_STEP = 800
export PQR_CLOCK_FREE_CELL = sky130_fd_sc_hd__clkbuf_4
export PQR_CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export PQR_CLOCK_SRAM_CELL = sky130_fd_sc_hd__clkbuf_2
export PQR_CLOCK_FANOUT = 12
export PQR_CLOCK_BRANCH_SPAN = 300
export PQR_CLOCK_BOX = 400
# Tree buffers by estimated load in pF at the slow corner, on met3 wire. Each
# size's load gives at most 0.30 ns of output slew at ss in the cell's
# Liberty table, which leaves the wire's resistance and the estimate's error
# within the SDC's 0.40 ns on clock paths; a node over the largest size's
# load is split (flow/backend/clock_build.tcl).
export PQR_CLOCK_WIRE_FF_UM = 0.215
export PQR_CLOCK_SIZES = 0.05 sky130_fd_sc_hd__clkbuf_4 0.10 sky130_fd_sc_hd__clkbuf_8 0.18 sky130_fd_sc_hd__clkbuf_16
export PQR_CLOCK_PORT_CELL = sky130_fd_sc_hd__clkbuf_16
# Balance by swaps to within this many ns of the latest register at ss
export PQR_CLOCK_LIFT = 0.25
export PQR_CLOCK_SWAP_CELLS = sky130_fd_sc_hd__clkbuf_4 0.0 sky130_fd_sc_hd__clkdlybuf4s15_2 0.15 \
	sky130_fd_sc_hd__clkdlybuf4s25_2 0.29 sky130_fd_sc_hd__clkdlybuf4s50_1 0.67 sky130_fd_sc_hd__clkdlybuf4s50_2 0.74
export PQR_CLOCK_SWAP_LOAD = 0.06
# The trunk rule goes on at global routing. A rule from the tree builder
# stops repair_timing with ODB-0445.
# Without -no_insertion_delay the builder hangs every clock gate and SRAM on a
# separate macro tree and balances it with chains of delay buffers, which
# left 2.8 ns of skew; the balancing is done after the tree instead.
export CTS_ARGS = -clk_nets bypass_clk -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_size 20 -sink_clustering_max_diameter 60 -no_insertion_delay

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PQR_ROOT)/flow/backend/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PQR_ROOT)/flow/backend/post_global_route.tcl
# The own global route step (flow/backend/global_route.tcl) repairs
# antennas; the stock step's repair stays off.
export SKIP_ANTENNA_REPAIR = 1
# Slew and capacitance margins on the global routes, from run r17's gap
# between global-route estimates and extraction (the plan, Routing)
export PQR_GRT_SLEW_MARGIN = 20
export PQR_GRT_CAP_MARGIN = 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
