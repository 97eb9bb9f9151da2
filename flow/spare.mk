include $(dir $(lastword $(MAKEFILE_LIST)))gates.mk

# THE 1.0 GHZ PART WITH SPARES
# Release 2.0's netlist, floorplan and hooks, with spare cells. Each
# cluster's fast pair is LVT.
include $(dir $(lastword $(MAKEFILE_LIST)))spare_cells.mk
export SPARE_FAST_VT = L

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt_spare.tcl
