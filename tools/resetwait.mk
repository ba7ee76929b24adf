# Reset wait bench on poppy

RESET_WAIT_DIR ?= build/reset_wait
RESET_WAIT_PERIODS ?= 0.678 0.625
RESET_WAIT_THREADS ?= 2
RESET_WAIT_PLANTS ?= 23 0

RESET_WAIT_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
RESET_WAIT_SIM = poppy sim --top sce_reset_wait_tb --threads $(RESET_WAIT_THREADS) --seed 1 -Itb

# One run of the bench at one period on a list of RTL files
# The run passes only when its log ends with BENCH PASS.
define reset_wait_run
	log=$(RESET_WAIT_DIR)/$(1).log; \
	echo "reset-wait-bench: $(1), log in $$log"; \
	$(RESET_WAIT_SIM) $(wildcard tb/models/*.sv) $(2) tb/sce_reset_wait_tb.sv +period_ns=$(3) > $$log 2>&1; \
	grep -E '^(\[[0-9]+\] [0-9]+ .*cases|BENCH )' $$log; \
	verdict=$$(grep '^BENCH ' $$log | tail -1)
endef

.PHONY: reset-wait-bench reset-wait-plants

reset-wait-bench:
	@mkdir -p $(RESET_WAIT_DIR)
	@status=0; \
	for period in $(RESET_WAIT_PERIODS); do \
	  $(call reset_wait_run,rtl_$$period,$(RESET_WAIT_RTL),$$period); \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset-wait-bench: failed"; exit 1; fi; \
	echo "reset-wait-bench: passed"

# Shorten the wait in a copy of the RTL, never in rtl/
# Each planted wait must end its run with BENCH FAIL.
reset-wait-plants:
	@mkdir -p $(RESET_WAIT_DIR)
	@status=0; \
	for wait in $(RESET_WAIT_PLANTS); do \
	  copy=$(RESET_WAIT_DIR)/wait_$$wait; rm -rf $$copy; mkdir -p $$copy; cp rtl/*.sv $$copy/; \
	  sed -i "s/ResetWait = 5'd24;/ResetWait = 5'd$$wait;/" $$copy/sce_frame_seq.sv; \
	  grep -q "ResetWait = 5'd$$wait;" $$copy/sce_frame_seq.sv || { echo "reset-wait-plants: wait $$wait not planted"; status=1; continue; }; \
	  files=$$(for file in $(RESET_WAIT_RTL); do echo $$copy/$$(basename $$file); done); \
	  $(call reset_wait_run,wait_$$wait,$$files,$(firstword $(RESET_WAIT_PERIODS))); \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "reset-wait-plants: a wait of $$wait cycles was not caught"; status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset-wait-plants: failed"; exit 1; fi; \
	echo "reset-wait-plants: passed"
