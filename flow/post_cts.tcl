# MACRO CLOCK PINS
# Each macro clock pin (25 fF) gets a buffer of its own beside the leaf
# buffer of its partner flop, from the same parent net, so that it is
# clocked with those flops without slowing their edge.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach partner $::macro_clock_partners {
    lassign $partner macro_name pin flop
    set macro [$block findInst $macro_name]
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    set parent $leaf
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$macro findITerm $pin] connect $net
    lassign [[$macro findITerm $pin] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
}
global_connect
puts "Macro clock pins joined to their units' register trees: $count"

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
