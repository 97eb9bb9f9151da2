# CLOCK WIRES
# Clock nets are estimated on M5, whose resistance is well under the
# platform's figure for clock wires, as the tree will be routed there.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Each macro clock pin hangs on a gate of its own. The pin leaves the gate's
# net here, so that the tree builder neither buffers it nor puts the macros on
# a tree of their own, and rejoins the net once the tree is built. The gate is
# sized up for the macro's 26 fF pin, because the wrapper's ICGx1 takes
# about 200 ps into it at SS.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set ::macro_gate_pins {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            utl::error FLW 904 "[$macro getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        $gate swapMaster $gate_master
        lappend ::macro_gate_pins [list [$macro getName] [[$iterm getMTerm] getName] [$gate getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins held out of the tree: [llength $::macro_gate_pins]"
