# pqr block: checks, flow and sign-off entry points
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF = signoff run signoff/pqr.toml
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)
PLACED = build/flow/results/sky130hd/pqr/base/3_place.odb

.PHONY: ci ci-checks ci-function ci-place ci-placed ci-placed-bad ci-early model cases grade function place placed-checks early layout backend signoff signoff-run views-checks own-checks clean

# Everything that CI runs
# The function checks run beside the flow, and the placed checks, their bad
# cases and the early run share the placed database, so they run together.
# With the default NUM_CORES, CI never runs more than 12 threads. CI places
# the design as the layout does, so the placed checks judge the layout's own
# placement. A lighter placement variant missed the reset paths by 0.004 ns
# on the present RTL where the layout's placement passes them (run r34).
CI_FUNCTION_CORES ?= 4
CI_CHECK_CORES ?= 4
CI_FLOW = $(FLOW)
CI_PLACED = $(PLACED)

ci: model cases grade
	$(MAKE) --no-print-directory -j 4 ci-checks

ci-checks: ci-function ci-placed ci-placed-bad ci-early

ci-function:
	$(MAKE) --no-print-directory function NUM_CORES=$(CI_FUNCTION_CORES)
	$(MAKE) --no-print-directory reset-sim-rtl

ci-place:
	$(CI_FLOW) placement NUM_CORES=$(NUM_CORES)

ci-placed: ci-place
	$(CI_FLOW) check NUM_CORES=$(CI_CHECK_CORES)

ci-placed-bad: ci-place
	$(CI_FLOW) check-bad NUM_CORES=$(CI_CHECK_CORES)

ci-early: ci-place
	$(SIGNOFF) --early $(CI_PLACED) -j $(CI_CHECK_CORES)

model:
	cd model && $(PYTHON) -m pytest -q

cases:
	$(PYTHON) model/gen_cases.py --check

grade:
	$(PYTHON) constraints/make_grade_set.py --check

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

place:
	$(FLOW) place

placed-checks:
	$(FLOW) check
	$(FLOW) check-bad

early:
	$(SIGNOFF) --early $(PLACED) -j $(NUM_CORES)

# Clock tree, routing, GDS, ECO and hand-off views, from the placed database
BACKEND_MAKE = $(MAKE) --no-print-directory -f flow/backend/Makefile

layout: place
	$(BACKEND_MAKE) import
	$(BACKEND_MAKE) cts
	# The stock global-route step stops in its incremental repair (GRT-0232),
	# so the project's own step routes and repairs with congestion allowed.
	$(BACKEND_MAKE) grt-plain
	$(BACKEND_MAKE) route
	$(BACKEND_MAKE) eco

backend: layout
	$(BACKEND_MAKE) views

# Every result from a clean checkout: the flow, the whole sign-off run and
# the project's own checks. The sign-off run goes beside the views and the
# own checks, which read the views' parasitics, and the own checks run even
# when sign-off fails.
signoff: layout
	$(MAKE) --no-print-directory -k -j 2 signoff-run views-checks

# A run of make signoff renews the sign-off record (runs/signoff.csv), which
# the record check compares with; SIGNOFF_FLAGS= leaves it as it is.
SIGNOFF_FLAGS ?= --record
signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) -j $(NUM_CORES)

views-checks:
	$(BACKEND_MAKE) views
	$(MAKE) --no-print-directory -k own-checks

# Each own check runs on its own and reports PASS or FAIL whatever the others
# give; the target fails when one of them fails. The summary goes to
# build/checks/own_checks.txt.
OWN_CHECKS ?= reset-sim scan-sim hold-matrix aged-reports clock-report clock-slew fold-arcs reset-paths checks-bad \
	trunk-guides trunk-guides-bad trunks-routed trunks trunks-bad
OWN_SUMMARY = build/checks/own_checks.txt

own-checks:
	@mkdir -p build/checks; rm -f $(OWN_SUMMARY); failed=0; \
	for check in $(OWN_CHECKS); do \
		case $$check in \
			trunk-guides|trunk-guides-bad|trunks-routed|trunks|trunks-bad) command="$(BACKEND_MAKE) $$check";; \
			*) command="$(MAKE) --no-print-directory $$check";; \
		esac; \
		echo "own-checks: $$check starts"; \
		if $$command; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "own-checks: $$check $$result" | tee -a $(OWN_SUMMARY); \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed" | tee -a $(OWN_SUMMARY); \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/backend build/checks build/signoff

# Own sign-off checks
include mk/checks.mk
