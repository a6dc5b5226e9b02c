# pqr back end from the placed database
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FRONT ?= $(ROOT)/build/flow
WORK ?= $(ROOT)/build/backend
# Thread counts are pinned: the tree, the placer's legalization and the
# routers give the same result only at the same count. Run r11 built the tree,
# global routing and the ECO on 8 threads and detailed routing on 10.
# The ECO's two sessions take 12: they are the longest stage (3 h 47 min on
# 8 threads in run r12) and little else runs beside them.
override NUM_CORES := 8
ROUTE_CORES := 10
ECO_CORES := 12
PQR_DESIGN ?= $(ROOT)/design.json

RESULTS = $(WORK)/results/sky130hd/pqr/base
LOGS = $(WORK)/logs/sky130hd/pqr/base
CHECKS = $(WORK)/checks
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) PQR_DESIGN=$(PQR_DESIGN) NUM_CORES=$(NUM_CORES)
SHELL = /bin/bash
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: import cts grt grt-plain route finish spef eco views views-check trunks trunks-bad trunks-routed \
	trunk-guides trunk-guides-bad clean \
	do-import do-cts do-grt-plain do-route do-spef do-eco do-eco-electrical do-views

# Stage stamps
# As in the front end, a stage runs when one of its results is missing, its
# settings differ from those of its last run or its stamp no longer matches
# the content of its inputs. File dates never count. The sources of a stage
# include those of the stage before it, back to the RTL, so make -n shows
# every stage that an edit reaches. A do- target runs its stage
# unconditionally, and so does the next run once the stage's stamp is removed.
STAMP = python3 $(ROOT)/flow/stamp.py
STAMPS = $(WORK)/stamps
STAGE_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/backend/Makefile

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

# The ORFS stages read the run-time SRAM views from the front end's kit.
KIT = $(ROOT)/build/flow/kit
FRONT_RESULTS = $(FRONT)/results/sky130hd/pqr/base
# MAKEFLAGS is cleared so that the list also comes out under make -n.
front_sources = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile \
	WORK=$(FRONT) PQR_DESIGN=$(PQR_DESIGN) FLOW_VARIANT=base placement-sources)

# The placed stages come from the front end's work folder.
import_sources = $(front_sources) $(KIT)
import_inputs = $(import_sources) $(FRONT_RESULTS)/3_place.odb $(FRONT_RESULTS)/3_place.sdc $(FRONT_RESULTS) \
	$(FRONT)/logs/sky130hd/pqr/base $(FRONT)/reports/sky130hd/pqr/base $(FRONT)/plan $(FRONT)/kit
import_results = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(WORK)/plan

import:
	$(call stage,import)

do-import:
	mkdir -p $(RESULTS) $(LOGS) $(WORK)/reports/sky130hd/pqr/base
	cp -p $(FRONT)/results/sky130hd/pqr/base/[123]_* $(RESULTS)/
	cp -p $(FRONT)/logs/sky130hd/pqr/base/[123]_* $(LOGS)/
	cp -p $(FRONT)/reports/sky130hd/pqr/base/* $(WORK)/reports/sky130hd/pqr/base/
	rm -rf $(WORK)/plan $(WORK)/kit
	cp -rp $(FRONT)/plan $(FRONT)/kit $(WORK)/

# clock tree
cts_sources = $(import_sources) $(addprefix $(ROOT)/flow/backend/,pre_cts.tcl scan_stitch.tcl post_cts.tcl clock_tree.tcl \
	clock_leaves.tcl clock_balance.tcl clock_build.tcl reset_trees.tcl)
cts_inputs = $(cts_sources) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(WORK)/plan
cts_results = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(WORK)/scan_chains.txt
cts_settings = NUM_CORES=$(NUM_CORES)

cts:
	$(call stage,cts)

# The stock metrics report takes minutes a stage at this size; the hooks
# print slack instead.
do-cts:
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

grt:
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt

# Global routing with the repairs, from the clock-tree database; the stock
# step (grt) stops with GRT-0232 in its incremental routes.
grt-plain_sources = $(cts_sources) $(addprefix $(ROOT)/flow/backend/,global_route.tcl pre_global_route.tcl clock_trunk_rule.tcl \
	stuck_nets.tcl) \
	$(ROOT)/constraints/clock_ndr.tcl
grt-plain_inputs = $(grt-plain_sources) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
grt-plain_results = $(addprefix $(RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide)
grt-plain_settings = $(cts_settings)

grt-plain:
	$(call stage,grt-plain)

do-grt-plain:
	rm -f $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/backend/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb

# Detailed routing in two sessions (runs r22, r23). Session 1 routes the
# clock trunk nets alone on met3 and met4 (flow/backend/trunk_route.tcl);
# scripts/hold_trunks.py then encodes their wires FIXED and shadows them at
# their true width; session 2 routes every other net around them
# (flow/backend/detail_route.tcl); the trunk wires are given back and must
# come out shape for shape as session 1 laid them.
# ROUTE_ITERATIONS=6 gives a short run for a first database. Antenna repair
# is left to the ECO: ORFS's round after detailed routing stopped with
# GRT-0183 on a trunk-rule clock net and lost the route (run r11).
ROUTE_ITERATIONS ?= 64
route_sources = $(grt-plain_sources) $(addprefix $(ROOT)/flow/backend/,trunk_route.tcl route_trunks.tcl detail_route.tcl) \
	$(addprefix $(ROOT)/scripts/,hold_trunks.py clock_trunks.py trunk_shapes.py)
route_inputs = $(route_sources) $(addprefix $(RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide)
route_results = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
route_settings = $(grt-plain_settings) ROUTE_CORES=$(ROUTE_CORES) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

route:
	$(call stage,route)

# ORFS's run target pipes into tee and loses the exit status: each session's
# database is written last, so its absence marks a failed session.
do-route:
	rm -f $(addprefix $(RESULTS)/,5_1_grt_trunks.odb 5_1_grt_held.odb 5_2_route_held.odb 5_2_route.odb)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/backend/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_route_trunks
	test -f $(RESULTS)/5_1_grt_trunks.odb
	cd $(ROOT) && openroad -python -exit -no_init scripts/hold_trunks.py shadow $(RESULTS)/5_1_grt_trunks.odb \
		$(RESULTS)/5_1_grt_held.odb | tee $(LOGS)/5_2_route_hold.log; test $${PIPESTATUS[0]} -eq 0
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) \
		run RUN_SCRIPT=$(ROOT)/flow/backend/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	test -f $(RESULTS)/5_2_route_held.odb
	cd $(ROOT) && openroad -python -exit -no_init scripts/hold_trunks.py unshadow $(RESULTS)/5_2_route_held.odb \
		$(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt_trunks.odb | tee -a $(LOGS)/5_2_route_hold.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ROOT) && openroad -python -exit -no_init scripts/trunk_shapes.py --same --before $(RESULTS)/5_1_grt_trunks.odb \
		--after $(RESULTS)/5_2_route.odb | tee $(LOGS)/5_2_route_trunk_shapes.log; test $${PIPESTATUS[0]} -eq 0
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) SKIP_REPORT_METRICS=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Clock trunk report on the final database, and its bad case
TRUNK_ODB ?= $(FINAL)/6_final.odb
trunks:
	mkdir -p $(CHECKS)
	cd $(ROOT) && openroad -python -exit -no_init scripts/clock_trunks.py --odb $(TRUNK_ODB) \
		| tee $(CHECKS)/clock_trunks.log; test $${PIPESTATUS[0]} -eq 0

trunks-bad:
	mkdir -p $(CHECKS)
	cd $(ROOT) && PQR_ROOT=$(ROOT) PQR_ODB=$(TRUNK_ODB) PQR_OUT=$(CHECKS)/bad_trunk.odb \
		$(OPENROAD) -log $(CHECKS)/bad_trunk_make.log flow/backend/bad_trunk.tcl
	cd $(ROOT) && ! openroad -python -exit -no_init scripts/clock_trunks.py --odb $(CHECKS)/bad_trunk.odb \
		> $(CHECKS)/bad_trunk.log
	grep -q "has rule -, not clock_trunk" $(CHECKS)/bad_trunk.log
	grep -q "has a 0.300 um wire on met" $(CHECKS)/bad_trunk.log
	net="$$(sed -n 's/^bad_trunk: \(.*\) feeds clock gates only.*/\1/p' $(CHECKS)/bad_trunk_make.log)"; \
		test -n "$$net" && grep -qF "FAIL: $$net runs 20.14 um on met2" $(CHECKS)/bad_trunk.log
	@echo "trunks-bad: the trunk report fails on its bad case"

# Clock trunk report on the routed database
trunks-routed:
	mkdir -p $(CHECKS)
	cd $(ROOT) && openroad -python -exit -no_init scripts/clock_trunks.py --odb $(RESULTS)/5_route.odb \
		| tee $(CHECKS)/clock_trunks_routed.log; test $${PIPESTATUS[0]} -eq 0

# Trunk guides after global routing, and their bad case with one met2 guide
# added far from the pins of a trunk net
trunk-guides:
	mkdir -p $(CHECKS)
	cd $(ROOT) && openroad -python -exit -no_init scripts/trunk_guides.py --odb $(RESULTS)/5_1_grt.odb \
		--guide $(RESULTS)/route.guide | tee $(CHECKS)/trunk_guides.log; test $${PIPESTATUS[0]} -eq 0

trunk-guides-bad:
	mkdir -p $(CHECKS)
	cd $(ROOT) && openroad -python -exit -no_init scripts/trunk_guides.py --odb $(RESULTS)/5_1_grt.odb \
		--guide $(RESULTS)/route.guide --add-stray $(CHECKS)/bad_route.guide > $(CHECKS)/bad_route_guide_make.log
	cd $(ROOT) && ! openroad -python -exit -no_init scripts/trunk_guides.py --odb $(RESULTS)/5_1_grt.odb \
		--guide $(CHECKS)/bad_route.guide > $(CHECKS)/bad_route_guide.log
	expected="$$(sed -n 's/^expected: //p' $(CHECKS)/bad_route_guide_make.log)"; \
		test -n "$$expected" && grep -qxF "$$expected" $(CHECKS)/bad_route_guide.log
	@echo "trunk-guides-bad: the guide check fails on its bad case"

# Timing ECO on the routed database, as the eco flow variant
ECO = $(WORK)/results/sky130hd/pqr/eco
SPEF = $(WORK)/spef
spef_sources = $(route_sources) $(ROOT)/flow/backend/extract.tcl
spef_inputs = $(spef_sources) $(RESULTS)/5_route.odb
spef_results = $(addprefix $(SPEF)/base/,ss_100C_1v60.spef tt_025C_1v80.spef ff_n40C_1v95.spef)
spef_settings = $(route_settings)

spef:
	$(call stage,spef)

do-spef:
	PQR_ODB=$(RESULTS)/5_route.odb PQR_SPEF=$(SPEF)/base \
		$(OPENROAD) -log $(WORK)/spef_base.log $(ROOT)/flow/backend/extract.tcl

eco_sources = $(spef_sources) $(addprefix $(ROOT)/flow/backend/,eco.tcl eco_common.tcl eco_electrical.tcl)
eco_inputs = $(eco_sources) $(RESULTS)/5_route.odb $(SPEF)/base
eco_results = $(addprefix $(ECO)/,6_1_fill.odb 6_final.odb 6_final.sdc 6_final.gds)
eco_settings = $(spef_settings) ECO_CORES=$(ECO_CORES) ECO_ROUNDS=$(ECO_ROUNDS)

eco: spef
	$(call stage,eco)

do-eco:
	mkdir -p $(ECO) $(WORK)/logs/sky130hd/pqr/eco $(WORK)/reports/sky130hd/pqr/eco
	rm -f $(ECO)/eco_pass1.odb $(ECO)/6_1_fill.odb $(ECO)/6_1_fill.sdc
	# ORFS's run target pipes into tee and loses the exit status: the database
	# is written last, so its absence marks a failed session.
	$(ORFS) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/backend/eco.tcl RUN_LOG_NAME_STEM=eco \
		PQR_ECO_DB=$(RESULTS)/5_route.odb PQR_ECO_SPEF=$(SPEF)/base
	test -f $(ECO)/eco_pass1.odb
	$(MAKE) --no-print-directory -f $(ROOT)/flow/backend/Makefile do-eco-electrical

# Repair rounds on the first session's extracted result: each round's
# result is extracted for the next, until a round finds nothing to repair
# and writes 6_1_fill.odb, or the last round writes it anyway.
ECO_ROUNDS = 2 3 4
do-eco-electrical:
	rm -rf $(ECO)/eco_pass*_spef $(ECO)/6_1_fill.odb $(ECO)/6_1_fill.sdc $(addprefix $(ECO)/eco_pass,$(addsuffix .odb,$(ECO_ROUNDS)))
	for round in $(ECO_ROUNDS); do \
		pass=$$((round - 1)); \
		test -f $(ECO)/eco_pass$$pass.odb || { echo "eco: no eco_pass$$pass.odb for round $$round"; exit 1; }; \
		PQR_ODB=$(ECO)/eco_pass$$pass.odb PQR_SPEF=$(ECO)/eco_pass$${pass}_spef PQR_EXTRACT_CORNERS=ss_100C_1v60,ff_n40C_1v95 \
			openroad -exit -no_init -threads $(ECO_CORES) -log $(WORK)/logs/sky130hd/pqr/eco/eco_extract_$$pass.log \
			$(ROOT)/flow/backend/extract.tcl || exit 1; \
		$(ORFS) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/backend/eco_electrical.tcl \
			RUN_LOG_NAME_STEM=eco_round_$$round PQR_ECO_DB=$(ECO)/eco_pass$$pass.odb \
			PQR_ECO_SPEF=$(ECO)/eco_pass$${pass}_spef PQR_ECO_ROUND=$$round PQR_ECO_LAST=$(lastword $(ECO_ROUNDS)); \
		test -f $(ECO)/6_1_fill.odb && break; \
	done
	test -f $(ECO)/6_1_fill.odb
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	# The stock final report stops on a supply fault (PSM-0069), which
	# sign-off's grid check judges; the GDS is streamed either way.
	$(ORFS) FLOW_VARIANT=eco do-6_report || echo "eco: the final report stopped, see logs/sky130hd/pqr/eco/6_report.log"
	$(ORFS) FLOW_VARIANT=eco do-gds
	test -f $(ECO)/6_final.gds

# Hand-off views of the final database: the eco variant when it exists.
# VIEW_ODB, VIEW_GDS and PARASITICS=global_route try them on an earlier
# database.
FINAL = $(if $(wildcard $(ECO)/6_final.odb),$(ECO),$(RESULTS))
VIEW_ODB ?= $(FINAL)/6_final.odb
VIEW_GDS ?= $(FINAL)/6_final.gds
PARASITICS ?= extract
VIEWS ?= $(WORK)/views
SRAM_LIB = $(ROOT)/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
LIBERTY_VIEWS = ss_100C_1v60_aged ss_100C_1v60_fresh tt_025C_1v80 ff_n40C_1v95_fresh ff_n40C_1v95_aged
VIEW_FILES = $(foreach view,$(LIBERTY_VIEWS),pqr_$(view).lib pqr_$(view)_early.lib) pqr.lef pqr.v pqr_physical.v \
	pqr_func.sdc pqr_shift.sdc pqr.gds
VIEW_OPENROAD = openroad -exit -no_init -threads 2
space := $(subst ,, )
VIEW_ENV = PQR_ROOT=$(ROOT) PQR_ODB=$(VIEW_ODB) PQR_SRAM_LIB=$(SRAM_LIB) PQR_SPEF=$(VIEWS) PQR_VIEWS=$(VIEWS)
views_sources = $(eco_sources) \
	$(addprefix $(ROOT)/flow/backend/,view_other.tcl view_sdc.tcl view_timing.tcl view_fold.tcl derate_sdf.py derate_liberty.py) \
	$(ROOT)/constraints/shift.sdc $(ROOT)/scripts/check_abstract.py $(ROOT)/scripts/damage_abstract.py
views_inputs = $(views_sources) $(VIEW_ODB) $(VIEW_GDS) $(SRAM_LIB)
views_results = $(addprefix $(VIEWS)/,$(VIEW_FILES))
views_settings = $(eco_settings) PARASITICS=$(PARASITICS)

views:
	$(call stage,views)

do-views:
	test -f $(VIEW_ODB) && test -f $(VIEW_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEW_GDS) $(VIEWS)/pqr.gds
	PQR_ODB=$(VIEW_ODB) PQR_SPEF=$(VIEWS) PQR_PARASITICS=$(PARASITICS) \
		$(VIEW_OPENROAD) -log $(VIEWS)/extract.log $(ROOT)/flow/backend/extract.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) \
		$(foreach view,$(LIBERTY_VIEWS),$(VIEWS)/pqr_$(view).lib)
	cd $(ROOT) && $(VIEW_ENV) $(VIEW_OPENROAD) -log $(VIEWS)/other.log flow/backend/view_other.tcl
	cd $(ROOT) && for mode in func shift; do \
		$(VIEW_ENV) PQR_MODE=$$mode $(VIEW_OPENROAD) -log $(VIEWS)/sdc_$$mode.log flow/backend/view_sdc.tcl || exit 1; \
	done
	cd $(VIEWS) && for file in $(VIEW_FILES); do \
		test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) views-check

# One Liberty view and its early view a session: the name gives the corner
# and the age.
$(VIEWS)/pqr_%.lib:
	cd $(ROOT) && $(VIEW_ENV) PQR_CORNER=$(subst $(space),_,$(wordlist 1,3,$(subst _, ,$*))) PQR_AGE=$(word 4,$(subst _, ,$*)) \
		$(VIEW_OPENROAD) -log $(VIEWS)/timing_$*.log flow/backend/view_timing.tcl > /dev/null
	test -s $@

# The abstracts against the block, then against a copy with one setup arc
# moved by 100 ps, which must fail.
views-check:
	cd $(ROOT) && python3 scripts/check_abstract.py --views $(VIEWS) --odb $(VIEW_ODB) \
		| tee $(VIEWS)/check_abstract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ROOT) && python3 scripts/damage_abstract.py --pin s_sample_tvalid --timing-type setup_rising --shift 0.1 \
		$(VIEWS)/pqr_ss_100C_1v60_aged.lib $(VIEWS)/check/damaged.lib
	cd $(ROOT) && ! python3 scripts/check_abstract.py --views $(VIEWS) --odb $(VIEW_ODB) --no-lef \
		--view pqr_ss_100C_1v60_aged --abstract $(VIEWS)/check/damaged.lib \
		--block-table $(VIEWS)/check/pqr_ss_100C_1v60_aged_block.txt > $(VIEWS)/check/damaged.log
	grep -Eq "setup s_sample_tvalid rise to clk rise: abstract .* (99|100|101)\.[0-9] ps apart" $(VIEWS)/check/damaged.log
	@echo "views-check: the abstracts match the block, and the check fails on the damaged copy"

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(CHECKS) $(STAMPS)
