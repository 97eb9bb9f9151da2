export DESIGN_NAME     = gurkha_vqd
export DESIGN_NICKNAME = gurkha_vqd
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SYNTHESIS
export SDC_FILE     = $(PROJECT_DIR)/constraints/flow.sdc
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# LIBRARIES AND CORNERS
MACROS = fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 5
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/post_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export PLACE_DENSITY        = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export HOLD_SLACK_MARGIN    = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# CLOCK TREE
# Timing is repaired in the hook, once the SDC has been read again with the
# tree in place.
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final.tcl
