# Place and route on laypnr

export FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CORES ?= 8
PNR_WORK = $(CURDIR)/build/sce/flow
PNR_RESULTS = $(PNR_WORK)/results/asap7/sce/base
PNR_NETLIST ?= $(CURDIR)/build/sce/synth/sce.v
PNR_SDC ?= $(CURDIR)/constraints/sce_func.sdc

# The platform sets DONT_USE_CELLS outright, so the flop without a scan twin
# (DFFHQx4) is barred on the command line.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's repair also buffers nets against crosstalk (noise cures), which no
# limit of this block asks for and which took thousands of buffers at size.
# The setting is kept in the database but can only be given once a design is
# loaded, so a run-time copy of the platform's Tcl hook applies it after every
# read. The platform's own hook is sourced first.
PNR_SETTINGS = $(PNR_WORK)/pnr_settings.tcl

# The tree builder spends skew on timing unless -max_skew bounds it. The skew
# bound is the sign-off window at port registers, and the slew aim at the slow
# corner keeps the clock pins under the sign-off limit at typical.
# -latency_as_skew builds the negative latencies that the flow sets on the
# early registers' clock pins as skew, and then removes them.
PNR_CTS_ARGS = -max_skew 30 -max_slew 60 -latency_as_skew

# The netlist comes from our own synthesis. The -o options stop the flow from
# running its own, and the stage hashes below restart it where inputs change.
# The flow's own makefile runs its stages one at a time, also when make ci
# runs its steps side by side: under a shared job server its floorplan
# stage stopped with no message.
PNR_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  PLATFORM_TCL=$(PNR_SETTINGS) CTS_ARGS='$(PNR_CTS_ARGS)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# The flow's command line is kept in a file, so that a change to it restarts
# the flow while edits to the other rules here do not.
PNR_COMMAND = $(PNR_WORK)/pnr_command.txt

# Stage inputs, each with the results that a change in them removes
PNR_STAGES = \
  synth:1_synth.odb:$(PNR_RESULTS)/1_2_yosys.v,$(PNR_RESULTS)/1_2_yosys.sdc,flow/config.mk,flow/grade.mk,$(PNR_SETTINGS),$(PNR_COMMAND) \
  floorplan:2_1_floorplan.odb:flow/scan_swap.tcl \
  macros:2_2_floorplan_macro.odb:flow/macros.tcl \
  tapcell:2_3_floorplan_tapcell.odb:flow/tapcell.tcl \
  pdn:2_4_floorplan_pdn.odb:flow/pdn.tcl,flow/pdn_edges.tcl \
  pins:3_2_place_iop.odb:flow/pins.tcl,flow/pin_places.tcl \
  stitch:3_3_place_gp.odb:flow/scan_stitch.tcl,flow/mouths.tcl,flow/mouths_clear.tcl \
  cts:4_1_cts.odb:flow/cts.tcl,flow/post_cts.tcl,flow/clone.tcl \
  grt:5_1_grt.odb:flow/grt.tcl \
  final:6_1_fill.odb:flow/final_report.tcl,flow/via_resistance.tcl

.PHONY: pnr-inputs floorplan place placed-image pnr-clean cts route final eco views views-update

pnr-inputs: $(PNR_SETTINGS)
	$(file >$(PNR_COMMAND).new,$(PNR_MAKE))
	@cmp -s $(PNR_COMMAND).new $(PNR_COMMAND) && rm $(PNR_COMMAND).new || mv $(PNR_COMMAND).new $(PNR_COMMAND)
	@test -f $(PNR_NETLIST) || { echo "pnr: netlist $(PNR_NETLIST) not found"; exit 1; }
	@test -f $(PNR_SDC) || { echo "pnr: constraints $(PNR_SDC) not found"; exit 1; }
	@mkdir -p $(PNR_RESULTS) $(PNR_WORK)/hash
	@cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	@cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc || cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	@for stage in $(PNR_STAGES); do \
	  name=$${stage%%:*}; rest=$${stage#*:}; result=$${rest%%:*}; files=$$(echo $${rest#*:} | tr , ' '); \
	  hash=$$(cat $$files | md5sum | cut -d' ' -f1); \
	  if [ "$$hash" != "$$(cat $(PNR_WORK)/hash/$$name 2>/dev/null)" ]; then \
	    echo "pnr: $$name inputs changed, $$result will be rebuilt"; \
	    rm -f $(PNR_RESULTS)/$$result; echo $$hash > $(PNR_WORK)/hash/$$name; \
	  fi; \
	done

floorplan: pnr-inputs
	@echo "pnr: floorplan, macros, taps and grid"
	$(PNR_MAKE) floorplan

place: floorplan
	@echo "pnr: global and detailed placement"
	$(PNR_MAKE) place
	$(MAKE) --no-print-directory -f tools/pnr.mk placed-image

placed-image:
	@echo "pnr: writing placed DEF and picture"
	cd $(PNR_WORK) && PNR_WORK=$(PNR_WORK) $(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl \
	  > $(PNR_WORK)/write_def.log 2>&1 || { tail -20 $(PNR_WORK)/write_def.log; exit 1; }
	cd $(PNR_WORK) && SCE_IMAGE_DEF=$(PNR_WORK)/placed.def SCE_IMAGE_PNG=$(PNR_WORK)/placed.png SCE_IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/layout_image.tcl \
	  > $(PNR_WORK)/placed_image.log 2>&1 || { tail -20 $(PNR_WORK)/placed_image.log; exit 1; }
	@echo "pnr: picture in $(PNR_WORK)/placed.png"

pnr-clean:
	rm -rf $(PNR_WORK)

$(PNR_SETTINGS): tools/pnr.mk
	@mkdir -p $(PNR_WORK)
	@printf '%s\n' \
	  'source $(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl' \
	  'proc pnr_settings {args} { if {[ord::get_db_block] ne "NULL"} { set_signoff_parts -noise_cures 0 } }' \
	  'trace add execution read_db leave pnr_settings' \
	  'trace add execution link_design leave pnr_settings' > $@

# Stage figures
PNR_LOGS = $(PNR_WORK)/logs/asap7/sce/base
PNR_STATUS = python3 scripts/stage_status.py --logs $(PNR_LOGS) --status $(PNR_WORK)/STATUS

# Clock tree, cloning and post-tree repair
cts: pnr-inputs
	@echo "pnr: clock tree, register cloning and repair"
	$(PNR_MAKE) cts
	@$(PNR_STATUS) 4_1_cts

# Global route, then detailed route and filler cells
# Detailed routing starts only when global routing left no more overflow than
# SCE_ROUTE_OVERFLOW_LIMIT (tracks) and the worst setup slack is above
# SCE_ROUTE_WNS_FLOOR (ps).
SCE_ROUTE_OVERFLOW_LIMIT ?= 0
SCE_ROUTE_WNS_FLOOR ?= -100
route: cts
	@echo "pnr: global route"
	$(PNR_MAKE) grt
	@$(PNR_STATUS) 5_1_grt
	@$(PNR_STATUS) --gate --wns-floor $(SCE_ROUTE_WNS_FLOOR) --overflow-limit $(SCE_ROUTE_OVERFLOW_LIMIT) 5_1_grt
	@echo "pnr: detailed route and filler cells"
	$(PNR_MAKE) route
	@$(PNR_STATUS) 5_2_route

# Final report and GDS of the routed flow
PNR_FINAL = $(CURDIR)/build/sce/final
final: route
	@echo "pnr: final report and GDS merge"
	$(PNR_MAKE) finish
	@$(PNR_STATUS) 6_report
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_FROM=$(PNR_RESULTS) final-export

# ECO round on the routed database
# It always starts again from the flow's 6_final.odb and writes a variant of
# its own, whose report and GDS the flow then makes. No step reads sign-off's
# output.
PNR_ECO_RESULTS = $(PNR_WORK)/results/asap7/sce/eco
PNR_ECO_LOGS = $(PNR_WORK)/logs/asap7/sce/eco
eco: final
	@echo "pnr: ECO round on $(PNR_RESULTS)/6_final.odb"
	@mkdir -p $(PNR_ECO_RESULTS)
	rm -f $(PNR_ECO_RESULTS)/*
	cp $(PNR_RESULTS)/6_final.odb $(PNR_ECO_RESULTS)/6_0_eco_input.odb
	cp $(PNR_RESULTS)/6_final.sdc $(PNR_ECO_RESULTS)/6_0_eco_input.sdc
	$(PNR_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  run > $(PNR_WORK)/eco_run.log 2>&1 \
	  || { tail -30 $(PNR_WORK)/eco_run.log; exit 1; }
	@grep "^ECO" $(PNR_WORK)/eco_run.log
	$(PNR_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(PNR_ECO_RESULTS)/6_1_fill.sdc $(PNR_ECO_RESULTS)/6_final.sdc
	@$(PNR_STATUS) --logs $(PNR_ECO_LOGS) 6_report
	$(MAKE) --no-print-directory -f tools/pnr.mk PNR_FROM=$(PNR_ECO_RESULTS) final-export

# Sign-off files and picture
final-export:
	@echo "pnr: sign-off files from $(PNR_FROM)"
	@mkdir -p $(PNR_FINAL)
	cp $(PNR_FROM)/6_final.def $(PNR_FINAL)/sce.def
	cp $(PNR_FROM)/6_final.odb $(PNR_FINAL)/sce.odb
	cp $(PNR_FROM)/6_final.v $(PNR_FINAL)/sce.v
	cp $(PNR_FROM)/6_final.sdc $(PNR_FINAL)/sce.sdc
	test ! -f $(PNR_FROM)/6_final.spef || cp $(PNR_FROM)/6_final.spef $(PNR_FINAL)/sce.spef
	cp $(PNR_FROM)/6_final.gds $(PNR_FINAL)/sce.gds
	cd $(PNR_FINAL) && SCE_IMAGE_DEF=$(PNR_FINAL)/sce.def SCE_IMAGE_PNG=$(PNR_FINAL)/sce.png SCE_IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/layout_image.tcl > $(PNR_FINAL)/image.log 2>&1 || { tail -20 $(PNR_FINAL)/image.log; exit 1; }
	@echo "pnr: $(PNR_FINAL)/sce.def, sce.gds, sce.v and sce.png written"

# Hand-off views
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
# The tool's abstract is a dump of the layout's shapes over the whole bounding
# box; after the outline is added, lef_cover.py makes it a cover abstract:
# M1 to M7 obstructed over the L but at the pins, the supply grid on M8 and
# M9, every shape clipped to the L, the clock pins USE CLOCK.
# laypnr heads each file with a generated-by line naming itself; the line is
# dropped so that the views handed over name no tool.
PNR_VIEWS ?= $(CURDIR)/build/sce/views
VIEWS_COMMITTED ?= $(CURDIR)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
# Each grade gets its own SDC views: name and core period in ps
VIEW_GRADES = sce:678 sce_1600:625
views:
	@test -f $(PNR_FINAL)/sce.odb || { echo "pnr: run make -f tools/pnr.mk final (or eco) first"; exit 1; }
	@echo "pnr: hand-off views into $(PNR_VIEWS)"
	@mkdir -p $(PNR_VIEWS)
	for mode in $(VIEW_MODES); do \
	  grep -v set_driving_cell $(CURDIR)/constraints/sce_$$mode.sdc > $(PNR_VIEWS)/sce_views_$$mode.sdc; \
	done
	for corner in $(VIEW_CORNERS); do \
	  echo "pnr: Liberty view at $$corner"; \
	  $(PNR_MAKE) PNR_FINAL=$(PNR_FINAL) PNR_VIEWS=$(PNR_VIEWS) SCE_VIEW_CORNER=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$corner run \
	    > $(PNR_VIEWS)/liberty_$$corner.log 2>&1 || { tail -20 $(PNR_VIEWS)/liberty_$$corner.log; exit 1; }; \
	done
	for grade in $(VIEW_GRADES); do \
	  name=$${grade%%:*}; period=$${grade#*:}; \
	  for mode in $(VIEW_MODES); do \
	    echo "pnr: constraints of $$name, mode $$mode, core period $$period ps"; \
	    $(PNR_MAKE) PNR_FINAL=$(PNR_FINAL) PNR_VIEWS=$(PNR_VIEWS) SCE_VIEW_MODE=$$mode SCE_VIEW_NAME=$$name \
	      SCE_CORE_PERIOD=$$period RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${name}_$$mode run \
	      > $(PNR_VIEWS)/sdc_$${name}_$$mode.log 2>&1 || { tail -20 $(PNR_VIEWS)/sdc_$${name}_$$mode.log; exit 1; }; \
	  done; \
	done
	@echo "pnr: abstract, netlist and SPEF"
	$(PNR_MAKE) PNR_FINAL=$(PNR_FINAL) PNR_VIEWS=$(PNR_VIEWS) \
	  RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract run \
	  > $(PNR_VIEWS)/abstract.log 2>&1 || { tail -20 $(PNR_VIEWS)/abstract.log; exit 1; }
	python3 scripts/lef_outline.py $(PNR_VIEWS)/sce.lef $(PNR_FINAL)/sce.def
	python3 scripts/lef_cover.py $(PNR_VIEWS)/sce.lef $(PNR_FINAL)/sce.def
	sed -i '1{/generated-by: /d}' $(PNR_VIEWS)/sce.lef $(PNR_VIEWS)/sce_ss.lib $(PNR_VIEWS)/sce_tt.lib \
	  $(PNR_VIEWS)/sce_ff.lib $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(PNR_VIEWS)/$(firstword $(subst :, ,$(grade)))_$(mode).sdc))
	cp $(PNR_FINAL)/sce.gds $(PNR_VIEWS)/sce.gds
	@ls -l $(PNR_VIEWS)

# Take the views just built into the committed folder
# Sign-off compares the committed views with the built ones, so make views
# leaves views/ alone and this rule is run by hand before a commit.
views-update:
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(PNR_VIEWS)/sce.lef $(PNR_VIEWS)/sce_ss.lib $(PNR_VIEWS)/sce_tt.lib $(PNR_VIEWS)/sce_ff.lib \
	  $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(PNR_VIEWS)/$(firstword $(subst :, ,$(grade)))_$(mode).sdc)) \
	  $(VIEWS_COMMITTED)/
	@ls -l $(VIEWS_COMMITTED)

# Read the views back
# The LEF goes into a test floorplan, and each corner's Liberty into the
# timer beside the routed block at that corner, each in a session of its own.
VIEWS_CHECK_FROM ?= $(VIEWS_COMMITTED)
VIEWS_CHECK_DIR ?= $(CURDIR)/build/sce/views_check
VIEWS_CHECK_TOLERANCE_PS ?= 2
VIEWS_CHECK_RUN = $(PNR_MAKE) SCE_CHECK_FINAL=$(PNR_FINAL) SCE_CHECK_VIEWS=$(abspath $(VIEWS_CHECK_FROM)) \
  SCE_CHECK_DIR=$(VIEWS_CHECK_DIR) SCE_CHECK_TOLERANCE_PS=$(VIEWS_CHECK_TOLERANCE_PS)
.PHONY: views-check views-check-lef views-check-liberty views-check-sdc
views-check: views-check-lef views-check-liberty views-check-sdc
	@echo "views-check: passed"

# The kit's technology LEF leaves its OVERLAP layer commented out, and the
# abstract's outline is dropped without it, so the test floorplan reads a
# run-time copy with the layer in.
views-check-lef:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  > $(VIEWS_CHECK_DIR)/tech_overlap.lef
	@failed=0; \
	for source in block lef; do \
	  log=$(VIEWS_CHECK_DIR)/lef_$$source.log; \
	  echo "views-check: LEF check, $$source session, log in $$log"; \
	  $(VIEWS_CHECK_RUN) SCE_CHECK_SOURCE=$$source SCE_CHECK_TECH_LEF=$(VIEWS_CHECK_DIR)/tech_overlap.lef \
	    RUN_SCRIPT=$(CURDIR)/scripts/views_check_lef.tcl RUN_LOG_NAME_STEM=views_check_lef_$$source run \
	    > $$log 2>&1 || failed=1; \
	  grep -E '^(views_check_lef:|PASS|FAIL|Error|\[ERROR)' $$log; \
	done; \
	tail -1 $(VIEWS_CHECK_DIR)/lef_lef.log | grep -q '^PASS' || failed=1; \
	if [ $$failed -ne 0 ]; then echo "views-check: LEF failed"; exit 1; fi

views-check-liberty:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  for source in block liberty; do \
	    log=$(VIEWS_CHECK_DIR)/$${source}_$$corner.log; \
	    echo "views-check: $$source timing at $$corner, log in $$log"; \
	    $(VIEWS_CHECK_RUN) SCE_CHECK_CORNER=$$corner SCE_CHECK_SOURCE=$$source \
	      RUN_SCRIPT=$(CURDIR)/scripts/views_port_timing.tcl RUN_LOG_NAME_STEM=views_check_$${source}_$$corner run \
	      > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|Error|\[ERROR)' $$log; \
	  done; \
	  tail -1 $(VIEWS_CHECK_DIR)/liberty_$$corner.log | grep -q '^PASS' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-check: Liberty failed"; exit 1; fi

# Each grade's SDC views against the source constraints at its period, on
# the routed block at SS. The source is the views' own copy of the
# constraints, without port drivers as in the views.
views-check-sdc:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	for grade in $(VIEW_GRADES); do \
	  name=$${grade%%:*}; period=$${grade#*:}; \
	  for mode in $(VIEW_MODES); do \
	    for source in constraints view; do \
	      log=$(VIEWS_CHECK_DIR)/sdc_$${source}_$${name}_$$mode.log; \
	      echo "views-check: $$source of $$name, mode $$mode, log in $$log"; \
	      $(VIEWS_CHECK_RUN) SCE_CHECK_GRADE=$$name SCE_CHECK_PERIOD=$$period SCE_CHECK_MODE=$$mode \
	        SCE_CHECK_SOURCE=$$source SCE_CHECK_CONSTRAINTS=$(PNR_VIEWS) \
	        RUN_SCRIPT=$(CURDIR)/scripts/views_check_sdc.tcl RUN_LOG_NAME_STEM=views_check_sdc_$${source}_$${name}_$$mode run \
	        > $$log 2>&1 || failed=1; \
	      grep -E '^(views_check_sdc:|PASS|FAIL|Error|\[ERROR)' $$log; \
	    done; \
	    tail -1 $(VIEWS_CHECK_DIR)/sdc_view_$${name}_$$mode.log | grep -q '^PASS' || failed=1; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-check: SDC views failed"; exit 1; fi
