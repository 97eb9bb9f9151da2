include $(dir $(lastword $(MAKEFILE_LIST)))g1100.mk

# THE 1.1 GHZ GRADE WITH SPARES
# Release 3.0's grade with spare cells. Each cluster's fast pair is SLVT.
# The repairs may use no SLVT cell at all (make passes them as dont_use), so
# that SLVT goes only where the Vt script puts it.
include $(dir $(lastword $(MAKEFILE_LIST)))spare_cells.mk
export SPARE_FAST_VT = SL

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt_spare_1100.tcl
