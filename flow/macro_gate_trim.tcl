# MACRO GATE TRIM
# After the tree the macro gates are sized on placement estimates, and the
# routed clock can then reach a macro up to 20 ps from its unit's mean
# (19.6 ps in release 3.0's grade). Here each gate is sized again on the
# global-route parasitics, ahead of the stage's timing repair, to the size
# that brings its macro clock pin nearest the mean arrival of its unit's
# flops at the slow corner. Only the gate's master changes.
proc trim_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $found] != 4} { utl::error FLW 912 "no single rising clock arrival at [get_full_name $pin]" }
    return [expr {([lindex $found 2] + [lindex $found 3]) / 2}]
}

proc macro_gate_trim {} {
    set block [ord::get_db_block]
    set sizes [lmap size {2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} { [ord::get_db] findMaster ICGx${size}_ASAP7_75t_R }]
    estimate_parasitics -global_routing
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
            set gate ""
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { set gate [$driver getInst] }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
            set unit [lindex [split [$gate getName] .] 0]
            if {![info exists mean($unit)]} {
                set arrivals [lmap pin [get_pins -hierarchical $unit.*/CLK] {
                    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                    trim_arrival $pin
                }]
                set mean($unit) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            }
            set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
            set before [expr {[trim_arrival $pin] - $mean($unit)}]
            set best {}
            foreach master $sizes {
                $gate swapMaster $master
                estimate_parasitics -global_routing
                set level [expr {[trim_arrival $pin] - $mean($unit)}]
                if {![llength $best] || abs($level) < abs([lindex $best 0])} { set best [list $level $master] }
            }
            $gate swapMaster [lindex $best 1]
            puts [format "macro gate trim %s: %+.1f ps before, %+.1f ps with %s" [get_full_name $pin] $before \
                [lindex $best 0] [[lindex $best 1] getName]]
        }
    }
    estimate_parasitics -global_routing
}
