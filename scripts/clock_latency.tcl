# LIBRARIES OF THE SLOW CORNER
set corner SS
source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

# DESIGN
# The global-route database with the layout's own constraints and the
# platform's layer figures, timed on the global routes as that stage times it.
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set root_count 9
set root_cell ICGx1_ASAP7_75t_R
set faults {}

proc plain {name} { string map {\\ ""} $name }

proc fault {text} { lappend ::faults $text }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# Late rising arrival and slew at a pin, with the constraints' derates.
proc arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fault "$name has no rising clock arrival"
        return 0.0
    }
    return $value
}

proc slew {name} { get_property [get_pins $name] slew_max_rise }

# CLOCK WALK
# Every flop clock pin below a net, with the number of buffers, inverters
# and lower clock gates passed on the way. From the port the walk stops at
# the gates in u_clkrst.
proc walk {net from_port} {
    set flops {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [plain [$inst getName]]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} {
                if {$pin eq "CLK" && !($from_port && [string match u_clkrst.* $name])} {
                    lappend nets [list [output_net $inst] [expr {$depth + 1}]]
                }
            } elseif {[$master isSequential] && $pin eq "CLK"} {
                lappend flops [list $name/CLK $depth]
            } elseif {[is_repeater $master]} {
                lappend nets [list [output_net $inst] [expr {$depth + 1}]]
            }
        }
    }
    return $flops
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The drivers from the port down to a gate's clock pin, each with the
# arrival at its output.
proc trunk {inst} {
    set stages {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} break
        set driver [$source getInst]
        set name [plain [$driver getName]]
        set stages [linsert $stages 0 [format "%s %s %.1f" $name [regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] ""] \
            [arrival $name/[[$source getMTerm] getName]]]]
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return $stages
}

# ROOT GATES
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clkrst\.g_root\[(\d+)\]\.u_root_icg\.u_gate$} [plain [$inst getName]] -> index]} {
        lappend gates [list $index $inst]
    }
}
set gates [lsort -integer -index 0 $gates]
if {[llength $gates] != $root_count} {
    puts "FAIL clock latency: [llength $gates] of the $root_count root gates found in $::env(DATABASE)"
    exit 1
}

set cfg_gate [$block findInst u_clkrst.u_cfg_icg.u_gate]
if {$cfg_gate eq "NULL"} {
    puts "FAIL clock latency: the cfg_clk gate u_clkrst.u_cfg_icg.u_gate was not found"
    exit 1
}

foreach entry $gates {
    lassign $entry index inst
    set flops($index) [walk [output_net $inst] 0]
    if {![llength $flops($index)]} { fault "g_root\[$index\] has no flops below it" }
    set counts {}
    foreach entry $flops($index) { dict incr counts [lindex [split [lindex $entry 0] .] 0] }
    set unit($index) [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set free_flops [walk [[$block findBTerm core_clk] getNet] 1]
set cfg_flops [walk [output_net $cfg_gate] 0]

# REPORT
# One line of registers below a gate: count, spare flops, largest number of
# cells between the gate and a flop, and mean arrivals. Returns the arrivals.
proc register_line {gate unit entries gclk} {
    set arrivals {}
    set spares {}
    set levels 0
    foreach entry $entries {
        lassign $entry pin depth
        set value [arrival $pin]
        lappend arrivals $value
        if {[string match spare_c* $pin]} { lappend spares $value }
        set levels [expr {max($levels, $depth)}]
    }
    set average [mean $arrivals]
    puts [format "%-10s %-11s %6d %6d %6d %7s %7.1f %9s %10s" $gate $unit [llength $arrivals] [llength $spares] $levels \
        [expr {$gclk eq "" ? "-" : [format %.1f $gclk]}] $average \
        [expr {$gclk eq "" ? "-" : [format %.1f [expr {$average - $gclk}]]}] \
        [expr {[llength $spares] ? [format %.1f [mean $spares]] : "-"}]]
    return $arrivals
}

# One table of the root gates and one of the registers, for the state that
# the layout is in.
proc report {state} {
    global gates flops unit free_flops cfg_flops
    puts "\nroot gates at SS, $state (ps, fF)"
    puts [format "%-10s %-11s %-14s %6s %7s  %-26s %6s %6s %7s %7s %7s" \
        gate unit cell CLK_cap leaf_cap "leaf driver" in_arr CLK_slew CLK_arr GCLK_arr "GCLK-CLK"]
    set all {}
    foreach entry $gates {
        lassign $entry index inst
        set name [plain [$inst getName]]
        set cell [[$inst getMaster] getName]
        set leaf [get_nets -of_objects [get_pins $name/CLK]]
        set source [get_pins -of_objects $leaf -filter "direction == output"]
        set driver [get_cells -of_objects $source]
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set clk [arrival $name/CLK]
        set gclk [arrival $name/GCLK]
        puts [format "%-10s %-11s %-14s %6.2f %7.2f  %-26s %6.1f %6.1f %7.1f %7.1f %7.1f" \
            g_root\[$index\] $unit($index) [regsub {_ASAP7_75t_R$} $cell ""] \
            [get_property [get_lib_pins */$cell/CLK] capacitance] [get_property $leaf capacitance] \
            "[get_full_name $driver] ([llength [get_pins -of_objects $leaf -filter "direction == input"]])" \
            [arrival [get_full_name $input]] [slew $name/CLK] $clk $gclk [expr {$gclk - $clk}]]
    }

    puts "\nregisters at SS, $state (ps)"
    puts [format "%-10s %-11s %6s %6s %6s %7s %7s %9s %10s" gate unit flops spares levels GCLK mean mean-GCLK spare_mean]
    foreach entry $gates {
        lassign $entry index inst
        lappend all {*}[register_line g_root\[$index\] $unit($index) $flops($index) [arrival [plain [$inst getName]]/GCLK]]
    }
    lappend all {*}[register_line "no gate" core_clk $free_flops {}]
    register_line u_cfg_icg cfg_clk $cfg_flops {}
    set line [format "core_clk registers at SS, %s: %d at %.1f mean, %.1f to %.1f" $state [llength $all] [mean $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    puts $line
    return $line
}

puts "database $::env(DATABASE)"
puts "\ntrunks at SS, as built (driver, cell, late rising arrival at its output in ps)"
set drivers {}
foreach entry $gates {
    lassign $entry index inst
    set stages [trunk $inst]
    puts "g_root\[$index\] [llength $stages] levels: [join $stages { > }]"
    foreach stage $stages { lappend drivers [lindex $stage 0] }
}

puts "\ntrunk drivers at SS, as built (ps, fF)"
puts [format "%-26s %-10s %7s %7s %7s %7s %7s %5s" driver cell in_arr in_slew out_arr out_slew net_cap loads]
foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    puts [format "%-26s %-10s %7.1f %7.1f %7.1f %7.1f %7.2f %5d" $name [regsub {_ASAP7_75t_.*} [get_property $cell ref_name] ""] \
        [arrival [get_full_name $input]] [slew [get_full_name $input]] [arrival [get_full_name $output]] \
        [slew [get_full_name $output]] [get_property $net capacitance] [llength [get_pins -of_objects $net -filter "direction == input"]]]
}
set summary [list [report "as built"]]

# ROOT GATES AT ICGX1
# Each root gate larger than the wrapper's ICGx1 goes back to it in this
# session only; nothing is written. Its pins move with the new master, so
# those nets are routed again globally before the parasitics are estimated.
set trimmed {}
foreach entry $gates {
    lassign $entry index inst
    if {[[$inst getMaster] getName] ne $root_cell} { lappend trimmed $entry }
}
if {[llength $trimmed]} {
    global_route -start_incremental
    foreach entry $trimmed {
        lassign $entry index inst
        puts "g_root\[$index\]: [[$inst getMaster] getName] replaced by $root_cell"
        replace_cell [get_cells [plain [$inst getName]]] $root_cell
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    lappend summary [report "root gates at ICGx1"]
} else {
    puts "\nevery root gate is $root_cell as built"
}

if {[llength $faults]} {
    foreach line [lsort -unique $faults] { puts "FAIL clock latency: $line" }
    exit 1
}
puts "\nclock latency of $::env(DATABASE)"
foreach line $summary { puts "  $line" }
