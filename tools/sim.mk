# Own simulations and measurements on poppy and laypnr

SIM_EXE ?= poppy
SIM_THREADS ?= 4
PNR_EXE ?= /usr/local/bin/laypnr
MEASURE_DIR ?= build/sce/measure
MEASURE_NETLIST ?= build/sce/final/sce.v
MEASURE_DEF ?= build/sce/final/sce.def
MEASURE_SPEF ?=
MEASURE_CORNERS ?= SS TT FF
MEASURE_MODES ?= func shift
STAGE_SLACK_TABLE ?= runs/stage_slack.rst
STAGE_SLACK_SOURCE ?= the routed design of commit $(shell git rev-parse --short HEAD 2>/dev/null)
PLACED_ODB ?= build/sce/flow/results/asap7/sce/base/3_place.odb

# Run netlists from unknown state with the kit's cells and no timing views
SCAN_SHIFT_SIM = $(SIM_EXE) sim --top scan_shift_tb -nospecify --threads $(SIM_THREADS) --seed 1
RESET_XCHECK_SIM = $(SIM_EXE) sim --top reset_xcheck_tb -nospecify --threads $(SIM_THREADS) --seed 1
MEASURE_PNR = $(PNR_EXE) -threads $(SIM_THREADS) -exit -no_init -no_splash

.PHONY: scan-shift reset-xcheck reset-xcheck-rtl reset-xcheck-netlist measure-stage-slack measure-clocks placed-netlist

scan-shift:
	@python3 scripts/scan_shift/run_scan_shift.py $(MEASURE_NETLIST) --work $(MEASURE_DIR)/scan_shift \
	    --simulator "$(SCAN_SHIFT_SIM)"

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@python3 scripts/reset_xcheck/run_reset_xcheck.py --work $(MEASURE_DIR)/reset_xcheck \
	    --simulator "$(RESET_XCHECK_SIM)"

reset-xcheck-netlist:
	@python3 scripts/reset_xcheck/run_reset_xcheck.py --netlist $(MEASURE_NETLIST) --work $(MEASURE_DIR)/reset_xcheck \
	    --simulator "$(RESET_XCHECK_SIM)"

# Write a placed netlist for the simulations until the final one exists
placed-netlist:
	@mkdir -p $(MEASURE_DIR)
	@printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(PLACED_ODB)) $(abspath $(MEASURE_DIR))/placed.v \
	    > $(MEASURE_DIR)/placed_netlist.tcl
	@$(MEASURE_PNR) $(MEASURE_DIR)/placed_netlist.tcl > $(MEASURE_DIR)/placed_netlist.log 2>&1 || \
	    { tail -5 $(MEASURE_DIR)/placed_netlist.log; exit 1; }
	@echo "placed-netlist: $(MEASURE_DIR)/placed.v"

# The band is judged at both grades. The table is written at the layout's
# period, with the other grade's band below it.
STAGE_SLACK_OTHER_PERIOD ?= 678
measure-stage-slack:
	@mkdir -p $(MEASURE_DIR)
	@echo "measure-stage-slack: $(MEASURE_DEF) at $(STAGE_SLACK_OTHER_PERIOD) ps, log in $(MEASURE_DIR)/stage_slack_$(STAGE_SLACK_OTHER_PERIOD).log"
	@SCE_DEF=$(MEASURE_DEF) SCE_SPEF=$(MEASURE_SPEF) SCE_TABLE=$(MEASURE_DIR)/stage_slack_$(STAGE_SLACK_OTHER_PERIOD).rst \
	    SCE_SOURCE="$(STAGE_SLACK_SOURCE)" SCE_CORE_PERIOD=$(STAGE_SLACK_OTHER_PERIOD) \
	    $(MEASURE_PNR) scripts/measure_stage_slack.tcl > $(MEASURE_DIR)/stage_slack_$(STAGE_SLACK_OTHER_PERIOD).log 2>&1; \
	status=$$?; \
	grep -E '^(measure_stage_slack:|  s[0-9]|FIGURE|PASS|FAIL|Error)' $(MEASURE_DIR)/stage_slack_$(STAGE_SLACK_OTHER_PERIOD).log; \
	beside=$$(grep -h '^The stages span' $(MEASURE_DIR)/stage_slack_$(STAGE_SLACK_OTHER_PERIOD).rst | sed 's/^The stages span/At $(STAGE_SLACK_OTHER_PERIOD) ps the stages span/'); \
	[ -n "$$beside" ] || { echo "measure-stage-slack: no band at $(STAGE_SLACK_OTHER_PERIOD) ps"; status=1; }; \
	echo "measure-stage-slack: $(MEASURE_DEF) at $(SCE_CORE_PERIOD) ps, log in $(MEASURE_DIR)/stage_slack.log"; \
	SCE_DEF=$(MEASURE_DEF) SCE_SPEF=$(MEASURE_SPEF) SCE_TABLE=$(STAGE_SLACK_TABLE) SCE_SOURCE="$(STAGE_SLACK_SOURCE)" \
	    SCE_BESIDE="$$beside" $(MEASURE_PNR) scripts/measure_stage_slack.tcl > $(MEASURE_DIR)/stage_slack.log 2>&1 || status=1; \
	grep -E '^(measure_stage_slack:|  s[0-9]|FIGURE|PASS|FAIL|Error)' $(MEASURE_DIR)/stage_slack.log; \
	exit $$status

# Run one session for each corner and mode, so that no corner's latency leaks into another
measure-clocks:
	@mkdir -p $(MEASURE_DIR)
	@failed=0; \
	for corner in $(MEASURE_CORNERS); do \
	  for mode in $(MEASURE_MODES); do \
	    log=$(MEASURE_DIR)/clocks_$${corner}_$${mode}.log; \
	    echo "measure-clocks: $$corner $$mode, log in $$log"; \
	    SCE_DEF=$(MEASURE_DEF) SCE_SPEF=$(MEASURE_SPEF) SCE_CORNER=$$corner SCE_MODE=$$mode \
	      $(MEASURE_PNR) scripts/measure_clocks.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(measure_clocks:|  over:|  and |FIGURE|PASS|FAIL|Error)' $$log; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL measure_clocks"; exit 1; fi; \
	echo "PASS measure_clocks"

# Latency bench on a netlist
# The cell models give every flop output 1 ns, so the core clock runs at 5 ns.
LATENCY_SIM = $(SIM_EXE) sim --top sce_latency_tb -nospecify --threads $(SIM_THREADS) --seed 1
.PHONY: latency-netlist
latency-netlist:
	@mkdir -p $(MEASURE_DIR)/latency
	@python3 scripts/scan_shift/cell_models.py $(abspath $(MEASURE_DIR))/latency/cells.v
	@printf '%s\n' $(abspath $(MEASURE_DIR))/latency/cells.v $(abspath $(wildcard tb/models/fakeram*.sv)) \
	    $(abspath $(MEASURE_NETLIST)) $(abspath tb/sce_tb_pkg.sv tb/sce_mem_probe.sv tb/sce_latency_tb.sv) \
	    > $(MEASURE_DIR)/latency/files.f
	@echo "latency-netlist: $(MEASURE_NETLIST), log in $(MEASURE_DIR)/latency/latency.log"
	@$(LATENCY_SIM) -f $(MEASURE_DIR)/latency/files.f +period_ns=5 > $(MEASURE_DIR)/latency/latency.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(MEASURE_DIR)/latency/latency.log; \
	tail -1 $(MEASURE_DIR)/latency/latency.log | grep -q '^BENCH PASS' && [ $$status -eq 0 ] || \
	    { echo "latency-netlist: failed"; exit 1; }
