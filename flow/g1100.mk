include $(dir $(lastword $(MAKEFILE_LIST)))gates.mk

# THE 1.1 GHZ SPEED GRADE
# Release 2.0's netlist and floorplan, laid out again for a 909 ps core
# clock. The constraints read the period from CORE_PERIOD_PS, which every
# stage and hook of this variant sees.
include $(dir $(lastword $(MAKEFILE_LIST)))g1100_period.mk

# The layout's mode holds scan_en at 0 at this period (see constraints/flow.sdc).
export FLOW_SCAN_EN_HELD = 1

# VT PLAN
# SLVT goes only where flow/vt_assign.tcl puts it, at placement, after the
# tree and at global route: the stock repairs size and buffer but change no
# threshold.
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1

# PLACEMENT
# The Vt assignment runs ahead of the placement repair and report.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_g1100.tcl
export VT_PLACE_MARGIN_PS    = 40

# CLOCK TREE
# Release 2.0's hooks, with the Vt assignment ahead of the timing repair.
# A macro gate's tap goes at most three levels up its branch: in run
# g1100-2 a tap four levels up sat 64 um from its gate, and the routed
# clock reached the macro 32.6 ps before its unit's mean where the
# placement estimate had put it on the mean.
export MACRO_TAP_LEVELS = 3
export POST_CTS_TCL     = $(PROJECT_DIR)/flow/post_cts_g1100.tcl
export VT_CTS_MARGIN_PS = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt_g1100.tcl
export VT_GRT_MARGIN_PS     = 10
