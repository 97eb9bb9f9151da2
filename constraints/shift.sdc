set sdc_mode shift
source constraints/clocks.sdc

# MODE
# Shift holds scan_en high, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
