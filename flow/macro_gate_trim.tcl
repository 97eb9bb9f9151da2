# MACRO GATE TRIM
# After the tree the macro gates are sized on placement estimates, and the
# routed clock can then reach a macro up to 20 ps from its unit's mean
# (19.6 ps in release 3.0's grade). Here each gate is sized again on the
# global-route parasitics, ahead of the stage's timing repair, to the size
# that brings its macro clock pin nearest the mean arrival of its unit's
# flops at the slow corner. Where no size brings the pin within 8 ps, the
# gate's tap buffer moves one level up its branch, beside that level's
# driver, and the sizes are tried again, up to two levels.
proc trim_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $found] != 4} { utl::error FLW 912 "no single rising clock arrival at [get_full_name $pin]" }
    return [expr {([lindex $found 2] + [lindex $found 3]) / 2}]
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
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
            set tap [trim_driver [[$gate findITerm CLK] getNet]]
            set best {}
            set moves 0
            while 1 {
                foreach master $sizes {
                    $gate swapMaster $master
                    estimate_parasitics -global_routing
                    set level [expr {[trim_arrival $pin] - $mean($unit)}]
                    if {![llength $best] || abs($level) < abs([lindex $best 0])} {
                        set best [list $level $master [[$tap findITerm A] getNet] [$tap getLocation]]
                    }
                }
                if {abs([lindex $best 0]) <= 8 || $moves == 2} break
                if {![string match clkbuf_macro_gate_* [$tap getName]]} break
                set above [trim_driver [[$tap findITerm A] getNet]]
                if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect [[$above findITerm A] getNet]
                $tap setLocation {*}[$above getLocation]
                incr moves
            }
            lassign $best level master net location
            $gate swapMaster $master
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            $tap setLocation {*}$location
            puts [format "macro gate trim %s: %+.1f ps before, %+.1f ps with %s, tap on %s" [get_full_name $pin] $before \
                $level [$master getName] [$net getName]]
        }
    }
    estimate_parasitics -global_routing
}
