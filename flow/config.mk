# pqr on sky130hd, ORFS design configuration
PQR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PQR_ROOT

export DESIGN_NAME = pqr
export DESIGN_NICKNAME = pqr
export PLATFORM = sky130hd

PQR_DESIGN ?= $(PQR_ROOT)/design.json
PQR_PLAN ?= $(WORK_HOME)/plan
PQR_KIT = $(PQR_ROOT)/build/flow/kit
export PQR_PLAN

# sources
export VERILOG_FILES := $(shell python3 $(PQR_ROOT)/flow/design_files.py files $(PQR_DESIGN))
export VERILOG_INCLUDE_DIRS := $(shell python3 $(PQR_ROOT)/flow/design_files.py inc $(PQR_DESIGN))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no Verilog files from $(PQR_DESIGN))
endif
export SDC_FILE = $(PQR_ROOT)/constraints/func.sdc

# SRAM views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(PQR_KIT)/$(SRAM).lef
export ADDITIONAL_LIBS = $(PQR_KIT)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
CELL_LIBRARY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_HDL_FRONTEND = slang
# The SRAM macros are the only memories. Every unpacked array is registers, and
# Yosys cannot map the per-stage arrays that are written on separate gated clocks.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The enable flops have slow scan twins (sedfxtp), so enables stay as muxes.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
# Timing repair clones no gate. A clone takes its original's input nets,
# and the resizer clones a dont_touch gate all the same: with the reset
# synchronizers' gates and inner nets held (flow/keep_synchronizers.tcl) the
# placement's repair stopped with ODB-0373 on u_rst_core's inner net. Every
# repair_timing of the flow and the ECO passes -skip_gate_cloning; this
# variable sets it for ORFS's own repair steps.
export SKIP_GATE_CLONING = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(PQR_ROOT)/flow/size_floorplan.tcl
export IO_CONSTRAINTS = $(PQR_PLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(PQR_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PQR_PLAN)/macros.tcl
export TAPCELL_TCL = $(PQR_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PQR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PQR_ROOT)/flow/supply_pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(PQR_ROOT)/flow/keep_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(PQR_ROOT)/flow/pre_global_place.tcl
export PRE_RESIZE_TCL = $(PQR_ROOT)/flow/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PQR_ROOT)/flow/pad_ties.tcl
export POST_DETAIL_PLACE_TCL = $(PQR_ROOT)/flow/post_detail_place.tcl
export PRE_CTS_TCL = $(PQR_ROOT)/flow/pad_ties.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PQR_ROOT)/flow/pad_ties.tcl

# clock tree, routing and finishing
-include $(PQR_ROOT)/flow/backend.mk
