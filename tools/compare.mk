# Release 1.2 comparison on poppy

COMPARE_DIR ?= build/compare_1_2
COMPARE_THREADS ?= 4
COMPARE_JOBS ?= 4
COMPARE_PERIOD_NS ?= 0.678
COMPARE_PLANT ?=
COMPARE_RUNS ?=
COMPARE_NO_CARRY ?=

# Share the thread budget among the runs side by side, and hold them all on that many cores
COMPARE_RUN_THREADS = $(shell expr $(COMPARE_THREADS) / $(COMPARE_JOBS))
COMPARE_SIM = $(SIM_EXE) sim --top sce_tb --timescale 1ns/1ps --seed 1 \
    --threads $(COMPARE_RUN_THREADS) --build-threads $(COMPARE_RUN_THREADS)
COMPARE_ZERO_START = --x-initial 0

.PHONY: compare-1-2
compare-1-2:
	@[ "$(COMPARE_RUN_THREADS)" -ge 1 ] 2>/dev/null || \
	    { echo "compare-1-2: COMPARE_JOBS ($(COMPARE_JOBS)) is over COMPARE_THREADS ($(COMPARE_THREADS))"; exit 1; }
	@taskset -c 0-$$(($(COMPARE_THREADS) - 1)) python3 scripts/compare/run_compare.py --work $(COMPARE_DIR) \
	    --simulator "$(COMPARE_SIM)" --zero-start "$(COMPARE_ZERO_START)" --jobs $(COMPARE_JOBS) \
	    --period-ns $(COMPARE_PERIOD_NS) \
	    $(if $(COMPARE_PLANT),--plant $(COMPARE_PLANT)) $(if $(COMPARE_RUNS),--only $(COMPARE_RUNS)) \
	    $(if $(COMPARE_NO_CARRY),--carry '')
