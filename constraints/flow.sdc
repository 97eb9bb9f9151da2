# The layout's own mode: functional timing with scan_en left free, so that
# the scan paths and the scan_en tree get setup and hold repair as well.
set sdc_mode flow
source constraints/clocks.sdc
source constraints/ports.sdc
