# PLACEMENT OF THE 1.1 GHZ GRADE
# Before the placement repair and report of every layout, logic cells on
# paths with less than VT_PLACE_MARGIN_PS of setup slack take SLVT, as the
# grade's Vt plan allows. Clocks are still ideal here, and the tree costs
# the Hadamard's paths 30 to 47 ps in release 2.0, so the margin covers it.
# The repair that follows sizes and buffers but changes no threshold, so
# that SLVT goes only where the plan puts it.
source [file join [file dirname [info script]] vt_assign.tcl]
estimate_parasitics -placement
vt_assign $::env(VT_PLACE_MARGIN_PS) 6

rename repair_timing release_repair_timing
proc repair_timing {args} { release_repair_timing {*}$args -skip_vt_swap -skip_crit_vt_swap }
source [file join [file dirname [file normalize [info script]]] report_place.tcl]
rename repair_timing ""
rename release_repair_timing repair_timing
