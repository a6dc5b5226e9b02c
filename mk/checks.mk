# pqr own sign-off checks: reset and scan simulation, hold matrix, clock report
PYTHON ?= python3
CHECKS = build/checks
CHECKS_THREADS ?= 2
BACKEND ?= build/backend
# The final database is the ECO variant; its SPEF files come with the views.
BACKEND_RESULTS ?= $(BACKEND)/results/sky130hd/pqr/eco
CHECKS_SRAM_LIB ?= build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CHECKS_OPENROAD = PQR_ROOT=$(CURDIR) PQR_THREADS=$(CHECKS_THREADS) PQR_SRAM_LIB=$(CHECKS_SRAM_LIB) \
	openroad -exit -no_init

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist scan-sim hold-matrix aged-reports clock-report clock-slew fold-arcs reset-paths checks-bad

# Reset simulation
RESET_NETLIST ?= $(BACKEND_RESULTS)/6_final.v

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	$(PYTHON) tests/reset/run_reset.py --rtl . --out $(CHECKS)/reset/rtl

reset-sim-netlist:
	$(PYTHON) tests/reset/run_reset.py --netlist $(RESET_NETLIST) --out $(CHECKS)/reset/netlist

# Scan shift simulation
SCAN_NETLIST ?= $(BACKEND_RESULTS)/6_final.v
SCAN_ORDER ?= $(BACKEND)/scan_chains.txt

scan-sim:
	$(PYTHON) tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) --out $(CHECKS)/scan/final

# Hold matrix
# HOLD_PARASITICS=placement with empty SPEF names times a placed database
# from estimates, and HOLD_CLOCKS=ideal does so before the tree.
HOLD_ODB ?= $(BACKEND_RESULTS)/6_final.odb
HOLD_SPEF_SS ?= $(BACKEND)/views/ss_100C_1v60.spef
HOLD_SPEF_FF ?= $(BACKEND)/views/ff_n40C_1v95.spef
HOLD_CLOCKS ?= propagated
HOLD_PARASITICS ?=

hold-matrix:
	mkdir -p $(CHECKS)/hold
	PQR_ODB=$(HOLD_ODB) PQR_SPEF_SS=$(HOLD_SPEF_SS) PQR_SPEF_FF=$(HOLD_SPEF_FF) PQR_CLOCKS=$(HOLD_CLOCKS) \
		PQR_PARASITICS=$(HOLD_PARASITICS) PQR_OUT=$(CHECKS)/hold $(CHECKS_OPENROAD) scripts/hold_matrix.tcl

# Aged setup and hold reports
# Setup at ss and hold at ss and ff, fresh and aged, in func and shift mode,
# always from the extracted SPEF with the clock trees propagated.
aged-reports:
	mkdir -p $(CHECKS)/aged
	PQR_ODB=$(HOLD_ODB) PQR_SPEF_SS=$(HOLD_SPEF_SS) PQR_SPEF_FF=$(HOLD_SPEF_FF) \
		PQR_OUT=$(CHECKS)/aged $(CHECKS_OPENROAD) scripts/aged_reports.tcl

# Clock report
CLOCK_ODB ?= $(BACKEND_RESULTS)/6_final.odb
CLOCK_SPEF_SS ?= $(HOLD_SPEF_SS)
CLOCK_SPEF_FF ?= $(HOLD_SPEF_FF)
CLOCK_PARASITICS ?=

clock-report:
	mkdir -p $(CHECKS)/clock
	PQR_ODB=$(CLOCK_ODB) PQR_SPEF_SS=$(CLOCK_SPEF_SS) PQR_SPEF_FF=$(CLOCK_SPEF_FF) PQR_PARASITICS=$(CLOCK_PARASITICS) \
		PQR_OUT=$(CHECKS)/clock $(CHECKS_OPENROAD) scripts/clock_report.tcl

# Slew on clock paths against the SDC's clock-path limit, at ss, tt and ff
# in func and shift mode, from the extracted SPEF
CLOCK_SPEF_TT ?= $(BACKEND)/views/tt_025C_1v80.spef

clock-slew:
	mkdir -p $(CHECKS)/clock_slew
	PQR_ODB=$(CLOCK_ODB) PQR_SPEF_SS=$(CLOCK_SPEF_SS) PQR_SPEF_TT=$(CLOCK_SPEF_TT) PQR_SPEF_FF=$(CLOCK_SPEF_FF) \
		PQR_OUT=$(CHECKS)/clock_slew $(CHECKS_OPENROAD) scripts/clock_slew.tcl

# The grade set's derates folded into the hand-off views' delays, arc by arc,
# on the final database with the views' parasitics
FOLD_ODB ?= $(BACKEND_RESULTS)/6_final.odb
FOLD_SPEF ?= $(BACKEND)/views

fold-arcs:
	mkdir -p $(CHECKS)/fold_arcs
	PQR_ODB=$(FOLD_ODB) PQR_SPEF=$(FOLD_SPEF) PQR_OUT=$(CHECKS)/fold_arcs $(CHECKS_OPENROAD) scripts/fold_arcs.tcl

# Reset reach and clear-arc timing on the routed database, at ss aged and at
# ff fresh and aged for hold and removal through the clear arcs
RESET_PATHS_ODB ?= $(BACKEND_RESULTS)/6_final.odb
RESET_PATHS_SPEF ?= $(HOLD_SPEF_SS)
RESET_PATHS_SPEF_FF ?= $(HOLD_SPEF_FF)

reset-paths:
	mkdir -p $(CHECKS)/reset
	PQR_ODB=$(RESET_PATHS_ODB) PQR_SPEF=$(RESET_PATHS_SPEF) PQR_MODE=func PQR_CLOCKS=propagated PQR_CORNER=ss \
		$(CHECKS_OPENROAD) -log $(CHECKS)/reset/reset_paths.log scripts/check_reset_paths.tcl
	grep -q "reset paths: PASS" $(CHECKS)/reset/reset_paths.log
	for aged in 0 1; do \
		PQR_ODB=$(RESET_PATHS_ODB) PQR_SPEF=$(RESET_PATHS_SPEF_FF) PQR_MODE=func PQR_CLOCKS=propagated PQR_CORNER=ff PQR_AGED=$$aged \
			$(CHECKS_OPENROAD) -log $(CHECKS)/reset/reset_paths_ff_aged$$aged.log scripts/check_reset_paths.tcl; \
		grep -q "reset paths: PASS" $(CHECKS)/reset/reset_paths_ff_aged$$aged.log || exit 1; \
	done

# Bad inputs
# Each check must fail on its own bad case, for the reason expected. The
# placed database has no clock tree, so timed with propagated clocks its
# hold fails everywhere.
BAD = $(CHECKS)/bad
PLACED_ODB ?= build/flow/results/sky130hd/pqr/base/3_place.odb
# The skew case needs a clock tree: the back end's database after the tree.
CTS_ODB ?= $(BACKEND)/results/sky130hd/pqr/base/4_cts.odb

checks-bad:
	mkdir -p $(BAD)
	$(PYTHON) tests/reset/make_bad.py --out $(BAD)/reset_rtl_source
	! $(PYTHON) tests/reset/run_reset.py --rtl $(BAD)/reset_rtl_source --out $(BAD)/reset_rtl > $(BAD)/reset_rtl.log
	grep -q "s_lite_awready unknown" $(BAD)/reset_rtl.log
	$(PYTHON) tests/reset/make_bad.py --netlist $(RESET_NETLIST) --out $(BAD)/reset_netlist.v
	! $(PYTHON) tests/reset/run_reset.py --netlist $(BAD)/reset_netlist.v --out $(BAD)/reset_netlist > $(BAD)/reset_netlist.log
	grep -q "s_lite_awready unknown" $(BAD)/reset_netlist.log
	$(PYTHON) tests/scan/make_bad.py --netlist $(SCAN_NETLIST) --out $(BAD)/scan_sce.v
	! $(PYTHON) tests/scan/run_scan.py --netlist $(BAD)/scan_sce.v --out $(BAD)/scan_sce > $(BAD)/scan_sce.log
	grep -q "chain 3, [0-9]* flops, 256 bits compared, [1-9]" $(BAD)/scan_sce.log
	$(PYTHON) tests/scan/make_bad.py --kind scd --netlist $(SCAN_NETLIST) --out $(BAD)/scan_scd.v
	! $(PYTHON) tests/scan/run_scan.py --netlist $(BAD)/scan_scd.v --out $(BAD)/scan_scd > $(BAD)/scan_scd.log
	grep -q "chain 3 is broken" $(BAD)/scan_scd.log
	! PQR_ODB=$(PLACED_ODB) PQR_PARASITICS=placement PQR_CLOCKS=propagated PQR_OUT=$(BAD)/hold \
		$(CHECKS_OPENROAD) scripts/hold_matrix.tcl > $(BAD)/hold.log
	grep -q "failing hold endpoints" $(BAD)/hold.log
	! PQR_ODB=$(PLACED_ODB) PQR_PARASITICS=placement PQR_CLOCKS=propagated PQR_OUT=$(BAD)/aged \
		$(CHECKS_OPENROAD) scripts/aged_reports.tcl > $(BAD)/aged.log
	grep -q "aged_reports: FAIL: ff func aged hold slack -" $(BAD)/aged.log
	! PQR_ODB=$(PLACED_ODB) PQR_OUT=$(BAD)/clock $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(BAD)/clock.log
	grep -q "clk has no clock tree" $(BAD)/clock.log
	PQR_ODB=$(CTS_ODB) PQR_OUT=$(BAD) $(CHECKS_OPENROAD) scripts/make_bad_skew.tcl > $(BAD)/make_bad_skew.log
	! PQR_ODB=$(BAD)/bad_skew.odb PQR_PARASITICS=placement PQR_OUT=$(BAD)/skew $(CHECKS_OPENROAD) \
		scripts/clock_report.tcl > $(BAD)/skew.log
	grep -q "clock_report: FAIL: clk skew at ss is" $(BAD)/skew.log
	! PQR_ODB=$(PLACED_ODB) PQR_PARASITICS=placement PQR_OUT=$(BAD)/clock_slew $(CHECKS_OPENROAD) \
		scripts/clock_slew.tcl > $(BAD)/clock_slew.log
	grep -q "clock_slew: FAIL: ss_100C_1v60 func: [1-9][0-9]* of [0-9]* clock pins over 0.4" $(BAD)/clock_slew.log
	! PQR_ODB=$(FOLD_ODB) PQR_SPEF=$(FOLD_SPEF) PQR_FOLD_VIEWS=pqr_ss_100C_1v60_aged PQR_FOLD_DAMAGE=edges \
		PQR_OUT=$(BAD)/fold_arcs $(CHECKS_OPENROAD) scripts/fold_arcs.tcl > $(BAD)/fold_arcs.log
	grep -q "fold_arcs: FAIL: pqr_ss_100C_1v60_aged view: [1-9][0-9]* of [0-9]* arcs off by more than 0.1 ps" $(BAD)/fold_arcs.log
	@echo "checks-bad: every check fails on its bad case"
