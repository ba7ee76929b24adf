# Clock gate bench on poppy

GATE_BENCH_DIR ?= build/gate_bench
GATE_BENCH_DESIGN ?= design.json
GATE_BENCH_NETLIST ?=
GATE_BENCH_CASES ?= restart workload
GATE_BENCH_PERIOD ?= $(if $(GATE_BENCH_NETLIST),5,0.678)
GATE_BENCH_THREADS ?= 4
GATE_PLANT ?=
GATE_PLANTS ?= engine_enable row_enable diff_enable pair_read

GATE_BENCH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATE_BENCH_DESIGN))
GATE_BENCH_SIM = poppy sim --top sce_gate_tb --threads $(GATE_BENCH_THREADS) --seed 1 -Itb

# A netlist runs with the kit's cell models and no timing views. The models
# give every flop output 1 ns, so the core clock runs at 5 ns there.
ifeq ($(GATE_BENCH_NETLIST),)
GATE_BENCH_DESIGN_FILES = $(wildcard tb/models/*.sv) $(GATE_BENCH_RTL)
else
GATE_BENCH_DESIGN_FILES = $(GATE_BENCH_DIR)/cells.v $(wildcard tb/models/fakeram*.sv) $(GATE_BENCH_NETLIST)
GATE_BENCH_SIM += -nospecify
endif
GATE_BENCH_FILES = $(GATE_BENCH_DESIGN_FILES) tb/sce_tb_pkg.sv tb/sce_gate_pkg.sv tb/sce_gate_probe.sv tb/sce_gate_tb.sv

# One run for each case, or for each planted fault
# A run passes only when its log ends with BENCH PASS. The planted faults
# are compiled in only for gate-bench-plants, which passes when every one of
# them ends its run with BENCH FAIL.
define gate_bench_run
	log=$(GATE_BENCH_DIR)/$(1).log; \
	echo "gate-bench: $(1) at $(GATE_BENCH_PERIOD) ns, log in $$log"; \
	SECONDS=0; \
	$(GATE_BENCH_SIM) $(2) $(GATE_BENCH_FILES) +case=tests/cases/$(3).txt +period_ns=$(GATE_BENCH_PERIOD) 2>&1 | \
	    tee $$log | grep --line-buffered -E '^(\[[0-9]+\] |BENCH )'; \
	echo "gate-bench: $(1) took $$SECONDS s"; \
	verdict=$$(tail -1 $$log); \
	case "$$verdict" in "BENCH "*) ;; *) tail -5 $$log ;; esac
endef

.PHONY: gate-bench gate-bench-plants

gate-bench:
	@mkdir -p $(GATE_BENCH_DIR)
	@$(if $(GATE_BENCH_NETLIST),python3 scripts/scan_shift/cell_models.py $(GATE_BENCH_DIR)/cells.v)
	@status=0; \
	for case in $(GATE_BENCH_CASES); do \
	  $(call gate_bench_run,$${case}$(if $(GATE_PLANT),_$(GATE_PLANT)),$(if $(GATE_PLANT),+define+SCE_GATE_PLANT +plant=$(GATE_PLANT)),$$case); \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate-bench: failed"; exit 1; fi; \
	echo "gate-bench: passed"

gate-bench-plants:
	@mkdir -p $(GATE_BENCH_DIR)
	@status=0; \
	for plant in $(GATE_PLANTS); do \
	  $(call gate_bench_run,plant_$$plant,+define+SCE_GATE_PLANT +plant=$$plant,$(firstword $(GATE_BENCH_CASES))); \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "gate-bench: $$plant was not caught"; status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate-bench-plants: failed"; exit 1; fi; \
	echo "gate-bench-plants: every planted fault was caught"
