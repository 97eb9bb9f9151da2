# The layout's own mode: functional timing with scan_en left free, so that
# the scan paths and the scan_en tree get setup and hold repair as well.
set sdc_mode flow
source constraints/clocks.sdc

# SCAN ENABLE
# At a short period the scan_en budget, counted from the mean register
# clock arrival, ends before the clock reaches the gates near the root, so no
# scan_en tree can meet their SE pins (the 1.1 GHz grade leaves it about
# 15 ps). Sign-off times scan_en only as a constant: 0 in func and bist, 1 in
# shift. A grade that sets FLOW_SCAN_EN_HELD=1 holds it at 0 here as func
# does; the scan data paths keep their setup and hold repair.
if {[info exists ::env(FLOW_SCAN_EN_HELD)] && $::env(FLOW_SCAN_EN_HELD)} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/ports.sdc
