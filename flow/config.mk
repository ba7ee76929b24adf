# Cusimanse-SCE layout settings

export PLATFORM    = asap7
export DESIGN_NAME = sce
export DESIGN_NICKNAME = sce

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
include $(FLOW_DIR)/grade.mk
export SYNTH_NETLIST ?= $(PROJECT_DIR)/build/sce/synth/sce.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sce_func.sdc

# Libraries and corners
export ASAP7_USE_VT ?= RVT LVT SLVT
MEMORY_NAMES = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The L outline was fixed at RTL freeze (specification, section Floorplan):
# a 421.20 x 280.80 um box with its northeast notch of 168.48 x 140.40 um
# removed. The notch's lower edge lies on a row edge, and the row below it
# ends at the notch corner (flow/tapcell.tcl).
export SCE_DIE_WIDTH  = 421.20
export SCE_DIE_HEIGHT = 280.80
export SCE_NOTCH_X    = 252.72
export SCE_NOTCH_Y    = 140.40
export DIE_AREA = 0 0 $(SCE_DIE_WIDTH) 0 $(SCE_DIE_WIDTH) $(SCE_NOTCH_Y) \
  $(SCE_NOTCH_X) $(SCE_NOTCH_Y) $(SCE_NOTCH_X) $(SCE_DIE_HEIGHT) 0 $(SCE_DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)

# Planned utilization over the L, held by the floorplan check
export SCE_UTILIZATION = 62

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SCE_PAIR_CHANNEL = 12.0
export SCE_PAIR_GAP = 1.08
export MACRO_PLACE_HALO = 2 2

# Taps and keep-outs
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export SCE_MIN_ROW_WIDTH = 14.0

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_edges.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export SCE_PIN_PLACES = $(FLOW_DIR)/pin_places.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mouths.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/mouths_clear.tcl
export SCE_MOUTH_DEPTH = 12.0
export SCE_MOUTH_MARGIN = 6.0
export SCE_MOUTH_DENSITY = 50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCE_CORE_CHAINS = 8

# Clock tree
# The SDC is read again after the tree, when the flow no longer exports
# SDC_FILE, so its path is kept under a name of our own.
export SCE_SDC_FILE := $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The memory clock lead is set on global routes, where run 27's came out
# 7 ps shorter than on sign-off's extraction of its routes (specification,
# section Timing budgets).
export SCE_MACRO_CLOCK_LEAD = 45
export SCE_MACRO_CLOCK_ROUTE_GAIN = 7
# Scheduled skew of the write gather and the read select (specification,
# section Timing budgets)
export SCE_GATHER_CLOCK_LEAD = 170
export SCE_SELECT_CLOCK_LEAD = 70

# Register cloning
export SCE_CLONE_TCL = $(FLOW_DIR)/clone.tcl
export SCE_CLONE_MAX_LOADS = 24
export SCE_CLONE_RECORD = $(PROJECT_DIR)/runs/clone_record.rst

# Repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
