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

# SCAN ENABLE HOLD
# The layout's mode holds scan_en at 0 at this period, so its tree got no
# hold repair above. The shift views leave scan_en free for the top's
# change between shift and capture, so its hold is repaired here with
# scan_en free. Its setup at the functional period, which no tree meets, may
# be broken by the delay added; only the scan_en tree lies on those paths.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -skip_vt_swap
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
