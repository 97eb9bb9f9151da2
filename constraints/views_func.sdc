# The functional mode as the hand-off views see it, with no port drivers.
set sdc_mode views
source constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
