# pqr physical flow to detailed placement
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WORK ?= $(ROOT)/build/flow
NUM_CORES ?= 8
PYTHON ?= python3
PQR_DESIGN ?= $(ROOT)/design.json
FLOW_VARIANT ?= base

RESULTS = $(WORK)/results/sky130hd/pqr/$(FLOW_VARIANT)
PLAN = $(WORK)/plan
CHECKS = $(WORK)/checks
# ORFS runs one job at a time. Given spare jobs, it makes 1_2_yosys.v and
# 1_2_yosys.sdc in two Yosys runs at once, and they overwrite each other's files.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) PQR_DESIGN=$(PQR_DESIGN) NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: kit synth plan floorplan placement place check check-bad clean placement-sources \
	do-kit do-synth do-plan do-floorplan do-placement

# Stage stamps
# A stage runs when one of its results is missing, its settings differ from
# those of its last run or its stamp no longer matches the content of its
# inputs. File dates never count. The sources of a stage include those of the
# stage before it, so make -n shows every stage that an edit reaches. The ORFS
# and PDK installs are not hashed, apart from the PDK files the kit is made
# from. A do- target runs its stage unconditionally, and so does the next run
# once the stage's stamp is removed.
STAMP = $(PYTHON) $(ROOT)/flow/stamp.py
STAMPS = $(WORK)/stamps/$(FLOW_VARIANT)
STAGE_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile

# stamp check
define kept
$(shell for file in $($1_results); do test -e $$file || { echo "$1: no $$file" >&2; exit 1; }; done; \
	test "$$(cat $(STAMPS)/$1.settings 2>/dev/null)" = "$($1_settings)" || { echo "$1: settings changed" >&2; exit 1; }; \
	$(STAMP) check $(STAMPS)/$1 -- $($1_inputs) && echo kept)
endef

# The old stamp goes before the work, so a stage that stops part way runs again.
define run
@rm -f $(STAMPS)/$1
$(STAGE_MAKE) do-$1
@$(STAMP) write $(STAMPS)/$1 -- $($1_inputs)
@echo '$($1_settings)' > $(STAMPS)/$1.settings
endef

keep = @echo "$1: inputs unchanged, kept"
stage = $(if $(call kept,$1),$(call keep,$1),$(call run,$1))

# Files the stages read
PDK = $(or $(PDK_ROOT),/opt/pdk)/sky130A
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
KIT = $(ROOT)/build/flow/kit
# The stages read design.json without its bench, so a new bench run leaves
# the layout as it is.
DESIGN_FLOW = $(WORK)/design_flow.json
$(shell mkdir -p $(WORK) && $(PYTHON) $(ROOT)/flow/design_files.py flow $(PQR_DESIGN) > $(DESIGN_FLOW).$$$$ \
	&& mv -f $(DESIGN_FLOW).$$$$ $(DESIGN_FLOW))
CONFIG = $(ROOT)/flow/config.mk $(ROOT)/flow/backend.mk $(ROOT)/flow/design_files.py $(DESIGN_FLOW)
RTL = $(shell $(PYTHON) $(ROOT)/flow/design_files.py files $(PQR_DESIGN)) \
	$(shell $(PYTHON) $(ROOT)/flow/design_files.py inc $(PQR_DESIGN))
SDC = $(ROOT)/constraints/func.sdc $(ROOT)/constraints/grade_set.tcl /opt/signoff/sdc.tcl

# kit
kit_sources = $(ROOT)/constraints/make_grade_set.py $(PDK)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	$(PDK)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
kit_inputs = $(kit_sources)
kit_results = $(KIT)/$(SRAM)_TT_1p8V_25C.lib $(KIT)/$(SRAM).lef

kit:
	$(call stage,kit)

do-kit:
	$(PYTHON) $(ROOT)/constraints/make_grade_set.py

# synthesis
# Results can differ with the thread count, so NUM_CORES is a setting.
synth_sources = $(kit_sources) $(CONFIG) $(RTL) $(SDC)
synth_inputs = $(synth_sources) $(kit_results)
synth_results = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
synth_settings = NUM_CORES=$(NUM_CORES)

synth: kit
	$(call stage,synth)

do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# plan
# The plan follows the synthesized netlist.
plan_sources = $(synth_sources) $(addprefix $(ROOT)/flow/,floorplan.py pin_order.py pin_table.txt)
plan_inputs = $(plan_sources) $(RESULTS)/1_2_yosys.v
plan_results = $(addprefix $(PLAN)/,area.tcl bypass.tcl keepout.tcl macros.tcl pins.tcl plan.json)
plan_settings = $(synth_settings)

plan: synth
	$(call stage,plan)

do-plan:
	$(PYTHON) $(ROOT)/flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(PLAN)

# floorplan
floorplan_sources = $(plan_sources) \
	$(addprefix $(ROOT)/flow/,size_floorplan.tcl scan_replace.tcl tapcell.tcl pdn.tcl supply_pins.tcl)
floorplan_inputs = $(floorplan_sources) $(addprefix $(RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) $(PLAN)
floorplan_results = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc
floorplan_settings = $(plan_settings)

floorplan: plan
	$(call stage,floorplan)

do-floorplan:
	$(ORFS) do-floorplan

# placement
placement_sources = $(floorplan_sources) \
	$(addprefix $(ROOT)/flow/,keep_pins.tcl pre_global_place.tcl pre_resize.tcl scan_enable_tree.tcl test_mode_buffers.tcl keep_synchronizers.tcl reset_output_branches.tcl pad_ties.tcl post_detail_place.tcl)
placement_inputs = $(placement_sources) $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLAN)
placement_results = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
placement_settings = $(floorplan_settings)

placement: floorplan
	$(call stage,placement)

do-placement:
	$(ORFS) do-place

# The back end's import stage takes these as its own sources.
placement-sources:
	@echo $(placement_sources)

place: placement
	$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile check

check:
	mkdir -p $(CHECKS)
	cd $(ROOT) && for mode in func shift; do \
		PQR_ROOT=$(ROOT) PQR_ODB=$(RESULTS)/3_place.odb PQR_MODE=$$mode \
			$(OPENROAD) -log $(CHECKS)/placed_$$mode.log scripts/check_placed.tcl || exit 1; \
	done
	cd $(ROOT) && openroad -python -exit -no_init $(ROOT)/scripts/check_floorplan.py \
		--odb $(RESULTS)/3_place.odb --plan $(PLAN) | tee $(CHECKS)/floorplan.log
	grep -q "meets the floorplan" $(CHECKS)/floorplan.log
	cd $(ROOT) && PQR_ROOT=$(ROOT) PQR_ODB=$(RESULTS)/3_place.odb PQR_MODE=func \
		$(OPENROAD) -log $(CHECKS)/reset_paths.log scripts/check_reset_paths.tcl
	grep -q "reset paths: PASS" $(CHECKS)/reset_paths.log

# Each check must fail on its bad case, with the expected reasons.
check-bad:
	mkdir -p $(CHECKS)
	cd $(ROOT) && PQR_ROOT=$(ROOT) PQR_ODB=$(RESULTS)/3_place.odb PQR_OUT=$(CHECKS) \
		$(OPENROAD) -log $(CHECKS)/bad_cases.log scripts/make_bad_cases.tcl
	cd $(ROOT) && ! openroad -python -exit -no_init $(ROOT)/scripts/check_floorplan.py \
		--odb $(CHECKS)/bad_floorplan.odb --plan $(PLAN) > $(CHECKS)/bad_floorplan.log
	grep -q "s_sample_tvalid is not on the north edge" $(CHECKS)/bad_floorplan.log
	grep -q "u_mem_weight2 is MY, not R0" $(CHECKS)/bad_floorplan.log
	grep -q "port s_sample_tvalid is on the south edge, the pin table has north" $(CHECKS)/bad_floorplan.log
	cd $(ROOT) && ! PQR_ROOT=$(ROOT) PQR_ODB=$(CHECKS)/bad_placed.odb PQR_MODE=func PQR_SDC=$(CHECKS)/bad_func.sdc \
		$(OPENROAD) -log $(CHECKS)/bad_placed.log scripts/check_placed.tcl
	grep -q "matches nothing" $(CHECKS)/bad_placed.log
	grep -q "FAIL (func): check_setup finds" $(CHECKS)/bad_placed.log
	grep -q "overlap" $(CHECKS)/bad_placed.log
	grep -q "supply pins are unconnected" $(CHECKS)/bad_placed.log
	cd $(ROOT) && PQR_ODB=$(RESULTS)/3_place.odb PQR_OUT=$(CHECKS) \
		$(OPENROAD) -log $(CHECKS)/bad_reset_make.log scripts/make_bad_reset.tcl
	cd $(ROOT) && ! PQR_ROOT=$(ROOT) PQR_ODB=$(CHECKS)/bad_reset.odb PQR_MODE=func \
		$(OPENROAD) -log $(CHECKS)/bad_reset.log scripts/check_reset_paths.tcl
	grep -q "FAIL (func): rst_n reaches [0-9]* pins besides .* ([1-9][0-9]* clear or preset" $(CHECKS)/bad_reset.log
	@echo "check-bad: every check fails on its bad cases"

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(PLAN) $(CHECKS) $(WORK)/stamps
