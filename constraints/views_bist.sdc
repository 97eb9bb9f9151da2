# BIST as the hand-off views see it, with no port drivers. Its clocks and
# port budgets are those of func, which the views mode gives.
set sdc_mode views
source constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical *test_sel*/QN]

source constraints/ports.sdc
