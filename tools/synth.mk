# Synthesis of sce

SYNTH_TOP ?= sce
SYNTH_DESIGN ?= design.json
SYNTH_DIR ?= build/sce/synth
SYNTH_SDC ?= constraints/sce_func.sdc
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_MAX ?= 28

# Slow corner, LVT first, macros last
export FLOW_HOME ?= /opt/orfs/flow
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(addprefix $(SYNTH_LIB_DIR)/,fakeram7_256x256.lib fakeram7_64x256.lib fakeram_256x64.lib)

# The file list is read when a recipe runs, so make works before design.json exists
SYNTH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN))
SYNTH_SETTINGS = $(SYNTH_TOP) $(SYNTH_THREADS) $(SYNTH_LEAK_PRICE) $(shell gatesyn --version)

.PHONY: synth always-hash
always-hash:
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/inputs.sha256: always-hash
	@python3 scripts/hash_inputs.py $@ --text "$(SYNTH_SETTINGS)" \
	    $(SYNTH_DESIGN) $(SYNTH_RTL) $(SYNTH_SDC) flow/grade.mk tools/synth.tcl /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(SYNTH_TOP) from $(SYNTH_DESIGN), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@
	@SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(SYNTH_RTL)" \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^(synth:|Warning|ERROR)|FLOW-04[0-2]|SDC-00' $(SYNTH_DIR)/synth.log; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then echo "synth: failed, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; fi
	@cat $(SYNTH_DIR)/summary.rpt

# Check the SLVT share against the specification's limit
	@awk -v most=$(SYNTH_SLVT_MAX) '$$1 == "slvt_share_pct" { found = 1; share = $$2 } \
	    END { if (!found) { print "synth: no SLVT share in the summary"; exit 1 } \
	          if (share > most) { print "synth: SLVT share " share "% is over " most "%"; exit 1 } }' \
	    $(SYNTH_DIR)/summary.rpt || { rm -f $(SYNTH_DIR)/$(SYNTH_TOP).v; exit 1; }
