# GLOBAL ROUTE OF THE SPARE LAYOUTS
# The root gates, then the macro gates, are trimmed on the global-route
# parasitics just ahead of the stage's timing repair.
source [file join [file dirname [info script]] root_gate_trim.tcl]
source [file join [file dirname [info script]] macro_gate_trim.tcl]
rename repair_timing_helper spare_repair_timing_helper
proc repair_timing_helper {args} {
    root_gate_trim
    macro_gate_trim
    spare_repair_timing_helper {*}$args
}
