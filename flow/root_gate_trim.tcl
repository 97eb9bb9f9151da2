# ROOT GATE TRIM
# Each unit's root clock gate is the wrapper's ICGx1. Where a unit's flops
# are clocked late on the whole, as the input unit's were in the first
# layout with spares (its port registers set the port register skew), a
# larger root gate brings the whole unit earlier without touching its tree.
# Each root gate of the core clock takes the size, from its own upwards,
# that brings the mean clock arrival of its unit's flops nearest the mean
# of all the core clock's flops, at the slow corner on the global-route
# parasitics, if that gains at least 2 ps.
proc root_trim_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$inst findITerm SI] ne "NULL"} {
                lappend flops [get_pins [$inst getName]/CLK]
                continue
            }
            if {![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $flops
}

proc root_trim_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc root_gate_trim {} {
    set block [ord::get_db_block]
    estimate_parasitics -global_routing
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match {u_clkrst.g_root*u_root_icg.u_gate} [string map {\\ ""} [$inst getName]]]} { lappend gates $inst }
    }
    if {![llength $gates]} { utl::error FLW 913 "root gate trim: no root clock gate found" }
    set all {}
    foreach gate $gates {
        set flops($gate) [root_trim_flops [[$gate findITerm GCLK] getNet]]
        lappend all {*}$flops($gate)
    }
    set reference [root_trim_mean $all]
    set order {1 2 2p67DC 3 4 4DC 5}
    foreach gate $gates {
        if {![llength $flops($gate)]} continue
        set start [$gate getMaster]
        set first [lsearch $order [regsub {^ICGx(\S+)_ASAP7_75t_R$} [$start getName] {\1}]]
        if {$first < 0} continue
        set before [expr {[root_trim_mean $flops($gate)] - $reference}]
        set best [list $before $start]
        foreach size [lrange $order [expr {$first + 1}] end] {
            set master [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_R]
            $gate swapMaster $master
            estimate_parasitics -global_routing
            set level [expr {[root_trim_mean $flops($gate)] - $reference}]
            if {abs($level) < abs([lindex $best 0])} { set best [list $level $master] }
        }
        lassign $best level master
        if {abs($before) - abs($level) < 2.0} {
            set level $before
            set master $start
        }
        $gate swapMaster $master
        estimate_parasitics -global_routing
        puts [format "root gate trim %s (%d flops): %+.1f ps from the clock's mean with %s, %+.1f ps with %s" \
            [$gate getName] [llength $flops($gate)] $before [$start getName] $level [$master getName]]
    }
}
