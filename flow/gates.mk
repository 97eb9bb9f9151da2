include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Release 2.0 clocks each macro through a gate of its own, which the tree
# hooks place at the level of the unit's flops.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/pre_cts_gates.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts_gates.tcl
