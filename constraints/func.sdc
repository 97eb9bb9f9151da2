set sdc_mode func
source constraints/clocks.sdc

# MODE
# Functional mode holds the scan shift off.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
