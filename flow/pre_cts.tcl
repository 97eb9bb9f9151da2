# CLOCK WIRES
# Clock nets are estimated on M5, whose resistance is well under the
# platform's figure for clock wires, as the tree will be routed there.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before the flops around them. Each macro clock pin leaves the clock net
# here and rejoins it after the tree is built, on the leaf net of the flop of
# that net nearest to it, which belongs to the same unit.
set block [ord::get_db_block]
set ::macro_clock_partners {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 1e18
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm SI] eq "NULL"} continue
            lassign [$inst getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [$inst getName]
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 903 "[$macro getName]/[[$iterm getMTerm] getName] has no flop on its clock net [$net getName]"
        }
        lappend ::macro_clock_partners [list [$macro getName] [[$iterm getMTerm] getName] $nearest]
        $iterm disconnect
    }
}
puts "Macro clock pins held out of the tree: [llength $::macro_clock_partners]"
