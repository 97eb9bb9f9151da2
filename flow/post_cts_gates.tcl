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
# the unit's flops. Each gate tries its leaf net and the two nets above it,
# with each of the sizes below, and keeps the pair that brings the macro's
# clock pin nearest the mean arrival of its unit's flops. Higher nets are
# left alone, because a long wire to one of them delays the whole unit.
# Arrivals are those of the slow corner.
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

set gate_sizes [lmap size {2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} { set size ICGx${size}_ASAP7_75t_R }]
set gate_names [lsort -unique [lmap entry $::macro_gate_pins { lindex $entry 2 }]]
set moved 0
# A gate that joins a small unit's tree delays its flops a little, so a
# second pass places again every gate that the first left more than 8 ps
# from the mean.
foreach pass {1 2} {
    foreach gate_name $gate_names {
        set gate [$block findInst $gate_name]
        set clock_iterm [$gate findITerm CLK]
        set unit [lindex [split $gate_name .] 0]
        set mean($unit) [unit_mean $unit]
        set entry [lsearch -exact -inline -index 2 $::macro_gate_pins $gate_name]
        set macro_pin [get_pins [lindex $entry 0]/[lindex $entry 1]]
        if {$pass == 1} {
            set leaf($gate_name) [$clock_iterm getNet]
        } elseif {abs([rise_arrival $macro_pin] - $mean($unit)) <= 8} {
            continue
        }

        set branch [list $leaf($gate_name)]
        while {1} {
            set driver ""
            foreach iterm [[lindex $branch end] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $branch] > 2} break
            lappend branch [[$driver findITerm A] getNet]
        }

        set best {}
        foreach size $gate_sizes {
            $gate swapMaster [[ord::get_db] findMaster $size]
            foreach net $branch {
                $clock_iterm disconnect
                $clock_iterm connect $net
                estimate_parasitics -placement
                set error [expr {[rise_arrival $macro_pin] - $mean($unit)}]
                if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                    set best [list $error $size $net [lsearch $branch $net]]
                }
            }
        }
        lassign $best error size net levels
        $gate swapMaster [[ord::get_db] findMaster $size]
        $clock_iterm disconnect
        $clock_iterm connect $net
        if {$levels && $pass == 1} { incr moved }
        puts [format "pass %d macro gate %s: %s, %d levels up, %+.1f ps from the unit mean %.1f" $pass $gate_name $size $levels $error $mean($unit)]
    }
}
puts "Macro gates moved up their branches: $moved"
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
