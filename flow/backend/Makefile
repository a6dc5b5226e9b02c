# pqr back end from the placed database
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FRONT ?= $(ROOT)/build/flow
WORK ?= $(ROOT)/build/backend
NUM_CORES = 6
PQR_DESIGN ?= $(ROOT)/design.json

RESULTS = $(WORK)/results/sky130hd/pqr/base
LOGS = $(WORK)/logs/sky130hd/pqr/base
CHECKS = $(WORK)/checks
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) PQR_DESIGN=$(PQR_DESIGN) NUM_CORES=$(NUM_CORES)
SHELL = /bin/bash
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: import cts grt grt-plain route finish spef eco views trunks trunks-bad clean

# The placed stages come from the front end's work folder.
import:
	mkdir -p $(RESULTS) $(LOGS) $(WORK)/reports/sky130hd/pqr/base
	cp -p $(FRONT)/results/sky130hd/pqr/base/[123]_* $(RESULTS)/
	cp -p $(FRONT)/logs/sky130hd/pqr/base/[123]_* $(LOGS)/
	cp -p $(FRONT)/reports/sky130hd/pqr/base/* $(WORK)/reports/sky130hd/pqr/base/
	rm -rf $(WORK)/plan $(WORK)/kit
	cp -rp $(FRONT)/plan $(FRONT)/kit $(WORK)/

# The stock metrics report takes minutes a stage at this size; the hooks
# print slack instead.
cts:
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

grt:
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt

# Global routing with the repairs, from the clock-tree database; the stock
# step (grt) stops with GRT-0232 in its incremental routes.
grt-plain:
	rm -f $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/backend/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb

# ROUTE_ITERATIONS=6 ROUTE_ANTENNAS=0 gives a short run for a first database,
# with the router's last repairs and antenna repair left to the ECO.
ROUTE_ITERATIONS ?= 64
ROUTE_ANTENNAS ?= 1
route:
	$(ORFS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=$(if $(filter 1,$(ROUTE_ANTENNAS)),0,1) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) SKIP_REPORT_METRICS=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Clock trunk report on the final database, and its bad case
TRUNK_ODB ?= $(RESULTS)/6_final.odb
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
	@echo "trunks-bad: the trunk report fails on its bad case"

# Timing ECO on the routed database, as the eco flow variant
ECO = $(WORK)/results/sky130hd/pqr/eco
SPEF = $(WORK)/spef
spef:
	PQR_ODB=$(RESULTS)/6_final.odb PQR_SPEF=$(SPEF)/base \
		$(OPENROAD) -log $(WORK)/spef_base.log $(ROOT)/flow/backend/extract.tcl

eco: spef
	mkdir -p $(ECO) $(WORK)/logs/sky130hd/pqr/eco $(WORK)/reports/sky130hd/pqr/eco
	rm -f $(ECO)/6_1_fill.odb $(ECO)/6_1_fill.sdc
	# ORFS's run target pipes into tee and loses the exit status: the database
	# is written last, so its absence marks a failed round.
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/backend/eco.tcl RUN_LOG_NAME_STEM=eco \
		PQR_ECO_FROM=$(RESULTS) PQR_ECO_SPEF=$(SPEF)/base
	test -f $(ECO)/6_1_fill.odb
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the final database: the eco variant when it exists
FINAL = $(if $(wildcard $(ECO)/6_final.odb),$(ECO),$(RESULTS))
VIEWS = $(WORK)/views
SRAM_LIB = $(ROOT)/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ENV = PQR_ROOT=$(ROOT) PQR_ODB=$(FINAL)/6_final.odb PQR_SDC=$(ROOT)/constraints/func.sdc \
	PQR_SRAM_LIB=$(SRAM_LIB) PQR_SPEF=$(VIEWS) PQR_VIEWS=$(VIEWS)

views:
	mkdir -p $(VIEWS)
	PQR_ODB=$(FINAL)/6_final.odb PQR_SPEF=$(VIEWS) \
		$(OPENROAD) -log $(VIEWS)/extract.log $(ROOT)/flow/backend/extract.tcl
	for corner in $(CORNERS); do \
		cd $(ROOT) && $(VIEW_ENV) PQR_CORNER=$$corner \
			$(OPENROAD) -log $(VIEWS)/timing_$$corner.log flow/backend/view_timing.tcl || exit 1; \
	done
	cd $(ROOT) && $(VIEW_ENV) $(OPENROAD) -log $(VIEWS)/other.log flow/backend/view_other.tcl
	cp $(FINAL)/6_final.gds $(VIEWS)/pqr.gds
	cp $(FINAL)/6_final.v $(VIEWS)/pqr.v
	ls -l $(VIEWS)

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(CHECKS)
