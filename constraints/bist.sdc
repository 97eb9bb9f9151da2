set sdc_mode bist
source constraints/clocks.sdc

# MODE
# BIST holds the scan shift off and every memory wrapper on its BIST side.
# The wrapper's select is the register test_sel, whose flop gives only QN,
# so QN is held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical *test_sel*/QN]

source constraints/ports.sdc
