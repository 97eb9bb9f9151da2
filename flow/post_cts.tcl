# MACRO CLOCK PINS
set block [ord::get_db_block]
foreach partner $::macro_clock_partners {
    lassign $partner macro pin flop
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    [[$block findInst $macro] findITerm $pin] connect $leaf
}
puts "Macro clock pins joined to their units' register trees: [llength $::macro_clock_partners]"

# PORT BUDGETS
# The port delays count from the mean register clock arrival, which exists
# only now that the tree is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
