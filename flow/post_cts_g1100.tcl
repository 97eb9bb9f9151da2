# CLOCK TREE OF THE 1.1 GHZ GRADE
# Release 2.0's hook, which joins the macro clock pins to their gates, places
# the gates' taps and reads the port budgets again, with the grade's Vt
# assignment run on the built tree just ahead of its timing repair. The
# margin is smaller than at placement, since the clock arrivals are now
# known.
source [file join [file dirname [info script]] vt_assign.tcl]
rename repair_timing_helper release_repair_timing_helper
proc repair_timing_helper {args} {
    vt_assign $::env(VT_CTS_MARGIN_PS) 6
    release_repair_timing_helper {*}$args
}
source [file join [file dirname [file normalize [info script]]] post_cts_gates.tcl]
rename repair_timing_helper ""
rename release_repair_timing_helper repair_timing_helper
