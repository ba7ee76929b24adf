# Place and route on laypnr

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CORES ?= 8
PNR_WORK = $(CURDIR)/build/sce/flow
PNR_RESULTS = $(PNR_WORK)/results/asap7/sce/base
PNR_NETLIST ?= $(CURDIR)/build/sce/synth/sce.v
PNR_SDC ?= $(CURDIR)/constraints/sce_func.sdc

# The platform sets DONT_USE_CELLS outright, so the flop without a scan twin
# (DFFHQx4) is barred on the command line.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist comes from our own synthesis. The -o options stop the flow from
# running its own, and the stage hashes below restart it where inputs change.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# Stage inputs, each with the results that a change in them removes
PNR_STAGES = \
  synth:1_synth.odb:$(PNR_RESULTS)/1_2_yosys.v,$(PNR_RESULTS)/1_2_yosys.sdc,flow/config.mk,tools/pnr.mk \
  floorplan:2_1_floorplan.odb:flow/scan_swap.tcl \
  macros:2_2_floorplan_macro.odb:flow/macros.tcl \
  tapcell:2_3_floorplan_tapcell.odb:flow/tapcell.tcl \
  pdn:2_4_floorplan_pdn.odb:flow/pdn.tcl \
  pins:3_2_place_iop.odb:flow/pins.tcl \
  stitch:3_3_place_gp.odb:flow/scan_stitch.tcl

.PHONY: pnr-inputs floorplan place placed-image pnr-clean

pnr-inputs:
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
	cd $(PNR_WORK) && PNR_WORK=$(PNR_WORK) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/placed_image.tcl \
	  > $(PNR_WORK)/placed_image.log 2>&1 || { tail -20 $(PNR_WORK)/placed_image.log; exit 1; }
	@echo "pnr: picture in $(PNR_WORK)/placed.png"

pnr-clean:
	rm -rf $(PNR_WORK)
