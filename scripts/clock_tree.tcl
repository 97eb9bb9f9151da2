# LIBRARIES OF ONE CORNER
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
        if {![string match "*FAKE*" $lib]} { read_liberty $lib }
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set root_count 9      ;# root_en of vqd_clkrst
set macro_count 12
set faults {}

proc plain {name} { string map {\\ ""} $name }

proc instance_of {pin} {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} { return "" }
    return $name
}

# The arrival of the clock's rising edge at a pin, midway between the early
# and the late arrival, as the port budgets take it. Empty where no clock or
# more than one clock reaches the pin.
proc rise_arrival {pin} {
    if {$pin eq ""} { return {} }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $found] != 4} { return {} }
    lassign $found -> clock early late
    return [list $clock [expr {($early + $late) / 2}]]
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

proc is_gate {master} { string match "ICG*" [$master getName] }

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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# CLOCK WALK
# Follows a clock net down through buffers, inverters and lower gates and
# files every flop, macro pin and other load under the gate it started from.
# From the core_clk port the walk stops at the unit and cfg_clk gates, which
# are walked on their own. Each driver met is kept for the parasitics check.
proc walk {net gate} {
    global under clock_drivers
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend clock_drivers $name/$pin
        } elseif {[$master isBlock]} {
            lappend under($gate,macros) $name/$pin
        } elseif {[is_gate $master] && $pin eq "CLK"} {
            if {$gate ne "core_clk" || ![string match "u_clkrst.*" $name]} { walk [output_net $inst] $gate }
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            lappend under($gate,flops) $name
        } elseif {[is_repeater $master]} {
            walk [output_net $inst] $gate
        } else {
            lappend under($gate,other) $name/$pin
        }
    }
}

# FLOP ARRIVALS
set flop_count 0
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [is_gate $master]} continue
    incr flop_count
    set name [plain [$inst getName]]
    set arrival [rise_arrival [get_pins -quiet $name/CLK]]
    if {![llength $arrival]} {
        lappend unclocked $name
        continue
    }
    lassign $arrival flop_clock($name) flop_arrival($name)
}
if {$flop_count == 0} {
    puts "FAIL clock tree: no flops found in $::env(DATABASE)"
    exit 1
}
foreach name [lrange $unclocked 0 9] { lappend faults "flop $name has no single clock arrival at its CLK pin" }
if {[llength $unclocked] > 10} { lappend faults "[expr {[llength $unclocked] - 10}] more flops without a single clock arrival" }

# GATES
# The unit root gates in the order of root_en, then the cfg_clk gate.
set gates {}
foreach inst [$block getInsts] {
    if {![is_gate [$inst getMaster]]} continue
    set name [plain [$inst getName]]
    if {[regexp {^u_clkrst\.g_root\[(\d+)\]\.u_root_icg\.} $name -> index]} {
        lappend gates [list $index "g_root\[$index\]" $name $inst]
    } elseif {[string match "u_clkrst.u_cfg_icg.*" $name]} {
        lappend gates [list $root_count u_cfg_icg $name $inst]
    }
}
set gates [lsort -integer -index 0 $gates]
for {set index 0} {$index <= $root_count} {incr index} {
    if {[lsearch -integer -index 0 $gates $index] < 0} {
        lappend faults [expr {$index < $root_count ? "root gate g_root\[$index\] not found" : "cfg_clk gate u_cfg_icg not found"}]
    }
}

set clock_drivers {}
foreach group [concat core_clk [lmap gate $gates { lindex $gate 1 }]] {
    foreach kind {flops macros other} { set under($group,$kind) {} }
}
walk [[$block findBTerm core_clk] getNet] core_clk
foreach gate $gates {
    lassign $gate index label name inst
    walk [output_net $inst] $label
}
foreach key [array names under *,other] {
    foreach load [lrange $under($key) 0 4] {
        lappend faults "clock of [lindex [split $key ,] 0] reaches $load, which is no flop, gate, buffer or macro"
    }
}

# PARASITICS
# Every net of the clock tree must carry extracted parasitics, which also
# catches a SPEF written from another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [lmap line [split $annotation \n] { string trim $line }]
set missing 0
foreach driver [lsort -unique $clock_drivers] {
    if {$driver in $unannotated} {
        if {[incr missing] <= 5} { lappend faults "clock net driven by $driver has no parasitics in $::env(SPEF)" }
    }
}

# REPORT HEADER
puts ""
puts "clock tree at $corner, parasitics $::env(SPEF)"
puts "Arrivals are of the rising clock edge, midway between early and late, in ps."
puts "Skew is the latest less the earliest arrival of the group."

# PORT REGISTERS
# Flops whose D pin an input port reaches through logic, and flops that
# reach an output port. The scan ports are left out, because only the shift
# mode times them.
set inputs [lmap port [all_inputs] { if {[regexp {^(core_clk|scan_)} [get_name $port]]} continue; set port }]
set outputs [lmap port [all_outputs] { if {[regexp {^scan_} [get_name $port]]} continue; set port }]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_name $pin] eq "D"} { lappend port_registers [instance_of $pin] }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_name $pin] eq "CLK"} { lappend port_registers [instance_of $pin] }
}
foreach name [lsort -unique $port_registers] {
    if {[info exists flop_arrival($name)]} { lappend port_arrivals($flop_clock($name)) $flop_arrival($name) }
}

puts ""
puts "PORT REGISTERS"
puts [format "%-9s %9s %8s %8s %8s %7s" clock registers min mean max skew]
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    if {![info exists port_arrivals($clock)]} {
        lappend faults "$clock has no port registers"
        continue
    }
    lassign [spread $port_arrivals($clock)] low mean high skew
    set port_figures($clock) [list [llength $port_arrivals($clock)] $mean $skew]
    puts [format "%-9s %9d %8.1f %8.1f %8.1f %7.1f" $clock [llength $port_arrivals($clock)] $low $mean $high $skew]
}

# UNITS
# The flops under each gate, with the gate's output arrival and the slack of
# its enable against the gate's own clock pin.
puts ""
puts "ROOT GATES AND UNITS"
puts [format "%-10s %-11s %6s %7s %7s %7s %7s %6s %7s %7s" gate unit flops GCLK min mean max skew setup hold]
set unit_skews {}
set gclk_arrivals {}
set setup_slacks {}
set hold_slacks {}
foreach gate $gates {
    lassign $gate index label name inst
    set gclk [rise_arrival [get_pins -quiet $name/GCLK]]
    if {![llength $gclk]} {
        lappend faults "$label has no clock arrival at GCLK"
        set gclk {none 0}
    }
    lappend gclk_arrivals [lindex $gclk 1]
    set enable [get_pins -quiet $name/ENA]
    set slack {}
    foreach side {max min} {
        set value [expr {$enable eq "" ? "" : [get_property $enable slack_$side]}]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend faults "$label enable has no [dict get {max setup min hold} $side] check"
            set value 0
        } elseif {$value < 0} {
            lappend faults [format "%s enable misses its %s check by %.1f ps" $label [dict get {max setup min hold} $side] [expr {-$value}]]
        }
        lappend slack $value
    }
    lappend setup_slacks [list [lindex $slack 0] $label]
    lappend hold_slacks [list [lindex $slack 1] $label]

    set arrivals {}
    set units {}
    foreach flop $under($label,flops) {
        if {[info exists flop_arrival($flop)]} { lappend arrivals $flop_arrival($flop) }
        dict incr units [lindex [split $flop .] 0]
    }
    set unit [lindex [lsort -integer -stride 2 -index 1 -decreasing $units] 0]
    if {![llength $arrivals]} {
        lappend faults "$label ([expr {$unit eq "" ? "no unit" : $unit}]) has no flops with a clock arrival"
        puts [format "%-10s %-11s %6d %7.1f %7s %7s %7s %6s %7.1f %7.1f" $label $unit 0 [lindex $gclk 1] - - - - {*}$slack]
        continue
    }
    lassign [spread $arrivals] low mean high skew
    set unit_mean($label) $mean
    lappend unit_skews [list $skew "$unit ($label)"]
    puts [format "%-10s %-11s %6d %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f" $label $unit [llength $arrivals] \
        [lindex $gclk 1] $low $mean $high $skew {*}$slack]
}
set arrivals [lmap flop $under(core_clk,flops) { if {![info exists flop_arrival($flop)]} continue; set flop_arrival($flop) }]
if {[llength $arrivals]} {
    lassign [spread $arrivals] low mean high skew
    puts [format "%-10s %-11s %6d %7s %7.1f %7.1f %7.1f %6.1f" "no gate" core_clk [llength $arrivals] - $low $mean $high $skew]
}

# BLOCK
puts ""
puts "BLOCK"
puts [format "%-9s %9s %8s %8s %8s %7s" clock flops min mean max skew]
foreach clock $clocks {
    set arrivals [lmap {flop time} [array get flop_arrival] { if {$flop_clock($flop) ne $clock} continue; set time }]
    if {![llength $arrivals]} {
        lappend faults "$clock reaches no flop"
        continue
    }
    lassign [spread $arrivals] low mean high skew
    set block_skew($clock) $skew
    puts [format "%-9s %9d %8.1f %8.1f %8.1f %7.1f" $clock [llength $arrivals] $low $mean $high $skew]
}

# MACROS
# A macro's partners are the flops outside its wrapper on the worst setup
# path into its address and enable pins (launch) and out of its read data
# (capture). The wrapper's own flops serve the memory test only. Each
# difference is the partner's arrival less the macro's clock arrival.
foreach key [array names under *,macros] {
    foreach pin $under($key) { set macro_gate([lindex [split $pin /] 0]) [lindex [split $key ,] 0] }
}

# A macro clock pin's level is its arrival less the mean of its unit's flops.
# MACRO_LEVEL_PS, where given, bounds it either way. Where a clock gate of
# its own drives the pin, the setup and hold slack of that gate's enable are
# listed too.
set level_limit [expr {[info exists ::env(MACRO_LEVEL_PS)] ? $::env(MACRO_LEVEL_PS) : ""}]
set levels {}
set macro_gate_setup {}
set macro_gate_hold {}
set level_lines {}

puts ""
puts "MACROS"
puts [format "%-44s %-10s %7s %8s %7s %7s %7s %8s %7s %7s" macro gate clock launch diff setup hold capture diff setup]
set macros [lsort [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; plain [$inst getName] }]]
if {[llength $macros] != $macro_count} {
    lappend faults "[llength $macros] macros found, not $macro_count"
}
set macro_arrivals {}
set differences {}
set partner_lines {}
foreach macro $macros {
    set cell [get_cells $macro]
    set wrapper [string range $macro 0 [string last . $macro]-1]
    set clock_pins {}
    set address_pins {}
    set read_pins {}
    foreach pin [get_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend read_pins $pin
        } elseif {[regexp {^(ce|we|wen|ren)_in$|addr_in} $name]} {
            lappend address_pins $pin
        }
    }

    set times {}
    set unit_gate [expr {[info exists macro_gate($macro)] ? $macro_gate($macro) : ""}]
    foreach pin $clock_pins {
        set arrival [rise_arrival $pin]
        if {![llength $arrival]} {
            lappend faults "macro clock pin [get_full_name $pin] has no clock arrival"
            continue
        }
        lappend times [lindex $arrival 1]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set own_gate [expr {[llength $driver] == 1 && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}]
        set gate_slacks {}
        if {$own_gate} {
            set enable [get_pins [instance_of $driver]/ENA]
            foreach side {max min} {
                set value [get_property $enable slack_$side]
                if {![string is double -strict $value] || abs($value) > 1e6} {
                    lappend faults "the gate of macro clock pin [get_full_name $pin] has no [dict get {max setup min hold} $side] check on its enable"
                    set value 0
                } elseif {$value < 0} {
                    lappend faults [format "the gate of macro clock pin %s misses its enable's %s check by %.1f ps" [get_full_name $pin] [dict get {max setup min hold} $side] [expr {-$value}]]
                }
                lappend gate_slacks $value
            }
            lappend macro_gate_setup [lindex $gate_slacks 0]
            lappend macro_gate_hold [lindex $gate_slacks 1]
        }
        if {$unit_gate eq "" || ![info exists unit_mean($unit_gate)]} {
            lappend faults "macro clock pin [get_full_name $pin] is under no unit with flops"
            continue
        }
        set level [expr {[lindex $arrival 1] - $unit_mean($unit_gate)}]
        lappend levels $level
        if {$level_limit ne "" && abs($level) > $level_limit} {
            lappend faults [format "macro clock pin %s lies %+.1f ps from its unit's mean, beyond %s ps" [get_full_name $pin] $level $level_limit]
        }
        lappend level_lines [format "%-50s %-10s %8.1f %8.1f %+7.1f %8s %8s" [get_full_name $pin] $unit_gate [lindex $arrival 1] \
            $unit_mean($unit_gate) $level {*}[expr {$own_gate ? [lmap value $gate_slacks { format %.1f $value }] : {- -}}]]
    }
    if {![llength $clock_pins]} { lappend faults "macro $macro has no clock pin" }
    set clock_time [expr {[llength $times] == [llength $clock_pins] && [llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
    if {$clock_time ne ""} { lappend macro_arrivals $clock_time }

    set figures {}
    foreach side {launch capture} {
        set candidates {}
        if {$side eq "launch"} {
            foreach pin [get_fanin -to $address_pins -startpoints_only -flat] {
                set flop [instance_of $pin]
                if {[get_name $pin] eq "CLK" && [string first $wrapper. $flop] != 0} { lappend candidates $pin }
            }
            set path [expr {[llength $candidates] ? [find_timing_paths -from $candidates -to $address_pins -path_delay max] : ""}]
            set partner [expr {$path eq "" ? "" : [instance_of [get_property $path startpoint]]}]
            set hold_path [expr {[llength $candidates] ? [find_timing_paths -from $candidates -to $address_pins -path_delay min] : ""}]
        } else {
            foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
                set flop [instance_of $pin]
                if {[get_name $pin] eq "D" && [string first $wrapper. $flop] != 0} { lappend candidates $pin }
            }
            set path [expr {[llength $candidates] ? [find_timing_paths -through $read_pins -to $candidates -path_delay max] : ""}]
            set partner [expr {$path eq "" ? "" : [instance_of [get_property $path endpoint]]}]
        }
        if {$partner eq "" || ![info exists flop_arrival($partner)]} {
            lappend faults "macro $macro has no $side partner with a clock arrival"
            lappend figures - - -
            if {$side eq "launch"} { lappend figures - }
            continue
        }
        set difference [expr {$clock_time eq "" ? "-" : [format %.1f [expr {$flop_arrival($partner) - $clock_time}]]}]
        if {$clock_time ne ""} { lappend differences $difference }
        set slacks [list setup [get_property $path slack]]
        if {$side eq "launch"} { lappend slacks hold [expr {$hold_path eq "" ? "" : [get_property $hold_path slack]}] }
        lappend figures [format %.1f $flop_arrival($partner)] $difference
        foreach {check slack} $slacks {
            if {![string is double -strict $slack]} {
                lappend faults "macro $macro has no $check check on its $side path"
                lappend figures -
                continue
            }
            if {$slack < 0} { lappend faults [format "macro %s misses %s on its %s path by %.1f ps" $macro $check $side [expr {-$slack}]] }
            lappend figures [format %.1f $slack]
        }
        lappend partner_lines [format "%-44s %-7s %s" $macro $side $partner]
    }
    set gate [expr {[info exists macro_gate($macro)] ? $macro_gate($macro) : "none"}]
    puts [format "%-44s %-10s %7s %8s %7s %7s %7s %8s %7s %7s" $macro $gate \
        [expr {$clock_time eq "" ? "none" : [format %.1f $clock_time]}] {*}$figures]
}
puts ""
puts "MACRO PARTNERS"
puts [join $partner_lines \n]

puts ""
puts "MACRO CLOCK PINS AGAINST THEIR UNITS"
puts [format "%-50s %-10s %8s %8s %7s %8s %8s" pin unit arrival mean level "gate su" "gate ho"]
puts [join $level_lines \n]

# VERDICT
puts ""
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
    puts "FAIL clock tree at $corner: [llength $faults] missing figures or faults"
    exit 1
}
lassign [lindex [lsort -real -index 0 -decreasing $unit_skews] 0] worst_skew worst_unit
lassign [lindex [lsort -real -index 0 $setup_slacks] 0] worst_setup
lassign [lindex [lsort -real -index 0 $hold_slacks] 0] worst_hold
set summary {}
foreach clock $clocks {
    lassign $port_figures($clock) count mean skew
    lappend summary [format "%s port registers %d at %.1f mean, skew %.1f, block skew %.1f" $clock $count $mean $skew $block_skew($clock)]
}
lappend summary [format "%d gates at %.1f to %.1f" [llength $gates] [tcl::mathfunc::min {*}$gclk_arrivals] [tcl::mathfunc::max {*}$gclk_arrivals]]
lappend summary [format "unit skew at most %.1f in %s" $worst_skew $worst_unit]
lappend summary [format "enable slack at least %.1f setup and %.1f hold" $worst_setup $worst_hold]
lappend summary [format "%d macros at %.1f to %.1f, partners %+.1f to %+.1f" [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
lappend summary [format "%d macro clock pins %+.1f to %+.1f from their units' means%s" [llength $levels] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [expr {$level_limit eq "" ? "" : " (limit $level_limit)"}]]
if {[llength $macro_gate_setup]} {
    lappend summary [format "%d macro gates, enable slack at least %.1f setup and %.1f hold" [llength $macro_gate_setup] \
        [tcl::mathfunc::min {*}$macro_gate_setup] [tcl::mathfunc::min {*}$macro_gate_hold]]
}
puts "PASS clock tree at $corner (ps): [join $summary {; }]"
