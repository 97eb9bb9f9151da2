# GLOBAL ROUTE OF THE 1.1 GHZ GRADE
# The stock stage repairs timing once the nets are routed globally. The
# grade's Vt assignment runs just ahead of that repair, on the global-route
# parasitics, with the margin that the routed layout still needs.
source [file join [file dirname [info script]] vt_assign.tcl]
rename repair_timing_helper release_repair_timing_helper
proc repair_timing_helper {args} {
    vt_assign $::env(VT_GRT_MARGIN_PS) 6 -global_routing
    release_repair_timing_helper {*}$args
}
