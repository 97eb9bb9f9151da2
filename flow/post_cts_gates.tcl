# MACRO CLOCK PINS
# Each macro clock pin rejoins its gate's output.
set block [ord::get_db_block]
foreach entry $::macro_gate_pins {
    lassign $entry macro_name pin gate_name
    set gclk [[[$block findInst $gate_name] findITerm GCLK] getNet]
    [[$block findInst $macro_name] findITerm $pin] connect $gclk
}
puts "Macro clock pins joined to their gates: [llength $::macro_gate_pins]"

# PORT BUDGETS
# The port delays count from the mean register clock arrival, which exists
# only now that the tree is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# MACRO GATE TAPS
# On a leaf net, a macro's gate would clock the macro one gate delay after
# the unit's flops. Each gate therefore gets a buffer of its own, placed
# beside the driver of a net higher up its branch, so that the tree above
# sees one more small load and no long wire. Each gate tries the leaf net
# alone and a buffer on each of the four nets above it (MACRO_TAP_LEVELS), with each of the
# gate sizes below, and keeps the pair that brings the macro's clock pin
# nearest the mean arrival of its unit's flops. Arrivals are those of the
# slow corner.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $found] != 4} { utl::error FLW 905 "no single rising clock arrival at [get_full_name $pin]" }
    lassign $found -> clock early late
    return [expr {($early + $late) / 2}]
}

proc unit_mean {unit} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet -hierarchical $unit.*/CLK] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [rise_arrival $pin]}]
        incr count
    }
    if {!$count} { utl::error FLW 906 "unit $unit has no flops" }
    return [expr {$total / $count}]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set tap_levels [expr {[info exists ::env(MACRO_TAP_LEVELS)] ? $::env(MACRO_TAP_LEVELS) : 4}]
set gate_sizes [lmap size {2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} { set size ICGx${size}_ASAP7_75t_R }]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set gate_names [lsort -unique [lmap entry $::macro_gate_pins { lindex $entry 2 }]]
set tapped 0
foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set unit [lindex [split $gate_name .] 0]
    set mean [unit_mean $unit]
    set entry [lsearch -exact -inline -index 2 $::macro_gate_pins $gate_name]
    set macro_pin [get_pins [lindex $entry 0]/[lindex $entry 1]]
    set leaf($gate_name) [$clock_iterm getNet]

    set branch [list $leaf($gate_name)]
    while {[llength $branch] <= $tap_levels} {
        set driver [output_driver [lindex $branch end]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend branch [[$driver findITerm A] getNet]
    }

    set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_gate_$tapped"]
    set tap_net [odb::dbNet_create $block "clknet_macro_gate_$tapped"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    set best {}
    foreach net $branch {
        set level [lsearch $branch $net]
        $clock_iterm disconnect
        [$tap findITerm A] disconnect
        if {$level == 0} {
            $clock_iterm connect $net
        } else {
            lassign [[output_driver $net] getLocation] x y
            $tap setLocation $x $y
            $tap setPlacementStatus PLACED
            [$tap findITerm A] connect $net
            $clock_iterm connect $tap_net
        }
        foreach size $gate_sizes {
            $gate swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {[rise_arrival $macro_pin] - $mean}]
            if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                set best [list $error $size $level]
            }
        }
    }
    lassign $best error size level
    $gate swapMaster [[ord::get_db] findMaster $size]
    $clock_iterm disconnect
    [$tap findITerm A] disconnect
    if {$level == 0} {
        $clock_iterm connect $leaf($gate_name)
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        puts [format "macro gate %s: %s on its leaf, %+.1f ps from the unit mean %.1f" $gate_name $size $error $mean]
    } else {
        set net [lindex $branch $level]
        lassign [[output_driver $net] getLocation] x y
        $tap setLocation $x $y
        [$tap findITerm A] connect $net
        $clock_iterm connect $tap_net
        incr tapped
        puts [format "macro gate %s: %s behind a buffer %d levels up, %+.1f ps from the unit mean %.1f" $gate_name $size $level $error $mean]
    }
}
puts "Macro gates behind buffers of their own: $tapped"

# A leaf buffer that clocked only a gate now drives nothing, and goes.
set removed 0
foreach net_name [lsort -unique [lmap gate_name $gate_names { $leaf($gate_name) getName }]] {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
}
puts "Clock buffers left without loads and removed: $removed"
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
