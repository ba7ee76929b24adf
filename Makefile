# Cusimanse-SCE build

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sce.toml

# Tool rules
include $(sort $(wildcard tools/*.mk))

.PHONY: all model cases ci ci-function ci-early ci-floorplan signoff

all: synth place

# Reference model and cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Bench, mutants and lock in sign-off
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Constraints and taps on the placed design
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_WORK)/placed.def --out build/signoff/ci-early

# Floorplan and scan targets on the placed design
ci-floorplan: place
	python3 scripts/check_floorplan.py $(PNR_WORK)/placed.def

ci: model ci-function synth equiv ci-early ci-floorplan
	@echo "ci: passed"
