# ----------------------------------------------------------------------
# Makefile: build, check and hand-off targets of normanby_arb
# ----------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN       := normanby_arb
BUILD        := build
SIGNOFF_CFG  := signoff/$(DESIGN).toml
PYTHON       ?= python3

.PHONY: all ci signoff function early check-floorplan clean

all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include tools/views.mk
include grade/grade.mk
include grade/checks.mk
include grade/views.mk
include scripts/sweep.mk
include scripts/bad_designs.mk

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ----------------------------------------------------------------------
# Placed-design checks
# ----------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The layout to GDS, the own checks on the final netlist and layout, then
# the whole sign-off. The checks run first and stop make on a miss.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_DEF     = $(FLOW_RESULTS)/6_final.def

.PHONY: final-checks

final-checks: final
	$(MAKE) checks utilization-routed CHECK_NETLIST=$(FINAL_NETLIST) CHECK_ROUTED_DEF=$(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config flow/config.mk
	$(MAKE) -j2 clock-report routed-image pulse-test-sdf leakage-report
	$(MAKE) -j4 views VIEWS_DIR=$(REBUILT_VIEWS)
	$(MAKE) views-check VIEWS_DIR=$(REBUILT_VIEWS)

# The views are built again beside the committed ones, which the sign-off
# compares with them. SIGNOFF_FLAGS takes --release or --record.
REBUILT_VIEWS = $(BUILD)/views/rebuilt
SIGNOFF_FLAGS ?=

# One layout, signed off at the 7200 grade and then at the 8000 grade
signoff: final-checks grade-checks bench-checks
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	signoff run $(GRADE_CFG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/grade

# The testbench's own checks, after the layout: the seed sweep on the
# RTL and the final netlist, the sweep's bad inputs, and the planted
# faults and skipped grade registers that the testbench must catch
.PHONY: bench-checks

bench-checks: $(FINAL_DEF)
	$(MAKE) seed-sweep seed-sweep-bad
	$(MAKE) bad-designs grade-writes-bad

clean:
	rm -rf $(BUILD)/*
