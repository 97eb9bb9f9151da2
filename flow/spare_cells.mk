# SPARE CELLS
# Created after global placement and ahead of the scan stitch (see the
# specification's section on spare cells for the mix and the distances).
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_spares.tcl
export SPARE_PITCH_UM         = 30
export SPARE_REACH_UM         = 30
export SPARE_CONTROL_REACH_UM = 15
export SPARE_HALO_UM          = 5
export SPARE_REACH_MARGIN_UM  = 2.5

# The spare flops are held from the placement repairs and freed for the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_spare.tcl
