# Cusimanse-SCE build

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sce.toml
SIGNOFF_CONFIG_1600 := signoff/sce_1600.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
FINAL_DIR := build/sce/final

# Core period of the layout
include flow/grade.mk

# Tool rules
include $(sort $(wildcard tools/*.mk))

.PHONY: all layout-picture model cases compare-1-2-grades ci ci-steps ci-function ci-early ci-floorplan ci-layout ci-equiv signoff own-checks

all: eco views

# Reference model and cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Bench, coverage, mutants and lock in sign-off
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Constraints and taps on the placed design
ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PNR_WORK)/placed.def --out build/signoff/ci-early

# Floorplan and scan targets on the placed design
ci-floorplan: place
	python3 scripts/check_floorplan.py $(PNR_WORK)/placed.def | tee $(PNR_WORK)/floorplan_check.log; \
	exit $${PIPESTATUS[0]}

# Routed design after the ECO round: macros, supplies, routing and slack
# Both grades are timed on the same build, side by side. Open items of the
# 1.6 GHz grade stand in signoff/pending under sce_1600.
CI_LAYOUT_CHECKS = placement,macros,grid,routing,parasitics,slack,constrained,exceptions
ci-layout: eco
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out build/signoff/ci-layout & first=$$!; \
	signoff run $(SIGNOFF_CONFIG_1600) -j $(SIGNOFF_JOBS) --only slack,constrained,exceptions --out build/signoff/ci-layout-1600; \
	second=$$?; wait $$first && exit $$second

# Routed netlist against the RTL, through the synthesized netlist
ci-equiv: eco
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(FINAL_DIR)/sce.v

# Comparison with release 1.2 at both grades' periods
compare-1-2-grades:
	$(MAKE) --no-print-directory compare-1-2 COMPARE_DIR=build/compare_1_2_678 COMPARE_PERIOD_NS=0.678
	$(MAKE) --no-print-directory compare-1-2 COMPARE_DIR=build/compare_1_2_625 COMPARE_PERIOD_NS=0.625

# Run the independent steps side by side
# The bench and mutant runs take six threads beside the flow's eight, and
# each step's output is printed whole once it ends.
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -Otarget ci-steps SIGNOFF_JOBS=6 EQUIV_THREADS=4
	@echo "ci: passed"

ci-steps: model ci-function compare-1-2-grades gate-bench gate-bench-plants reset-wait-bench reset-wait-plants synth equiv ci-early ci-floorplan ci-layout ci-equiv

# Order the flow's stages for parallel make
pnr-inputs: synth
cts: place

# Full sign-off from a clean build
# Both grades are judged on the one build, one after the other.
# SIGNOFF_FLAGS passes --release or --record to the sign-off runs.
# The own checks run even when sign-off fails, since both lists are the
# next work.
signoff: all
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sce || status=1; \
	signoff run $(SIGNOFF_CONFIG_1600) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sce_1600 || status=1; \
	scripts/own_checks.sh $(FINAL_DIR) || status=1; \
	exit $$status

# Own checks on the final design
own-checks:
	scripts/own_checks.sh $(FINAL_DIR)

# Small picture of the final layout for the README
layout-picture:
	convert $(FINAL_DIR)/sce.png -resize 900x -colors 64 PNG8:doc/layout.png
