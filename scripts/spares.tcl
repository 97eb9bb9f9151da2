read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

set failures {}
proc fail {text} { lappend ::failures $text }

# SETTINGS
foreach name {REACH_UM CONTROL_REACH_UM HALO_UM FLOPS GATES TIES} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        puts "FAIL spares: setting $name is missing or not a number"
        exit 1
    }
}
set reach [expr {$::env(REACH_UM) * $dbu}]
set control_reach [expr {$::env(CONTROL_REACH_UM) * $dbu}]
set halo [expr {round($::env(HALO_UM) * $dbu)}]
set units {u_intake u_gather u_decode u_hadamard u_signflip u_bf16 u_outbuf u_ctrl u_bist u_clkrst}

# SPARES IN USE
# A metal-only change names the spares it wired in its stage report. Those
# must be wired in full and every other spare must still be as placed.
set planned_use {}
if {[info exists ::env(USED)]} {
    if {[catch {open $::env(USED)} file]} {
        puts "FAIL spares: cannot read the stage report $::env(USED)"
        exit 1
    }
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -regexp $lines {^SPARE CELLS USED \(\d+\)$}]
    if {$start < 0} {
        puts "FAIL spares: $::env(USED) has no SPARE CELLS USED section"
        exit 1
    }
    regexp {\((\d+)\)} [lindex $lines $start] -> listed
    foreach line [lrange $lines [expr {$start + 1}] [expr {$start + $listed}]] {
        if {![regexp {^\s+(spare_c\d+_\S+)\s+\S+\s+[-0-9.]+\s+[-0-9.]+$} $line -> name]} {
            puts "FAIL spares: unreadable line in the SPARE CELLS USED section of $::env(USED): $line"
            exit 1
        }
        dict set planned_use $name 1
    }
    if {[dict size $planned_use] != $listed} {
        puts "FAIL spares: $::env(USED) lists [dict size $planned_use] distinct spares, not $listed"
        exit 1
    }
}

proc plain {name} { string map {\\ ""} $name }

proc unit_of {name} {
    set first [lindex [split [plain $name] .] 0]
    expr {[string match "u_*" $first] ? $first : "top"}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string tolower [[$iterm getMTerm] getName]] eq "clk"}
}

# CELLS BY KIND
# Spares by name, macros, registers (flops and clock gates) and the logic
# cells, which leave out taps, fill, decap and the spares.
set macros {}
set registers {}
set scan_flops {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^spare_c(\d+)_(.*)\d$} $name -> number function]} {
        set cluster spare_c$number
        dict lappend clusters $cluster $inst
        set function_of($inst) $function
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|DECAP|FILL)} [$master getName]]} continue
    lappend logic $inst
    if {![$master isSequential]} continue
    lappend registers $inst
    if {[$inst findITerm SI] ne "NULL"} { lappend scan_flops $inst }
}
if {![info exists clusters]} {
    puts "FAIL spares: no spare cell (spare_c*) in $::env(DATABASE)"
    exit 1
}
puts "spares in $::env(DATABASE): [dict size $clusters] clusters, [llength $logic] logic cells, [llength $registers] registers"

# CLUSTER CENTRES
# The centre of a cluster is the mean of its cells' centres.
dict for {cluster cells} $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle($cluster) [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc nearest_cluster {x y} {
    set best 1e12
    foreach {cluster point} [array get ::middle] {
        lassign $point cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set name $cluster
        }
    }
    list $name $best
}

proc nearest_register {x y} {
    set best 1e12
    foreach inst $::scan_flops {
        lassign [centre $inst] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    return $nearest
}

foreach cluster [dict keys $clusters] {
    set owner($cluster) [unit_of [[nearest_register {*}$middle($cluster)] getName]]
    lappend owned($owner($cluster)) $cluster
}

# UNIT OF EACH LOGIC CELL
# Registers and macros take the unit of their instance name. Every other
# cell takes the unit of the first register or macro reached by a walk back
# from its input pins through combinational cells, data pins first so that
# the clock tree does not claim shared logic.
proc walk {iterm unit} {
    set stack [list [$iterm getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} continue
        set source [driver $net]
        if {$source eq ""} continue
        set inst [$source getInst]
        if {[info exists ::unit($inst)] || [info exists ::function_of($inst)]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set ::unit($inst) $unit
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend stack [$input getNet] }
        }
    }
}

set sinks [concat $registers $macros]
foreach inst $sinks { set unit($inst) [unit_of [$inst getName]] }
foreach clock_pass {0 1} {
    foreach inst $sinks {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [is_clock_pin $iterm] == $clock_pass} { walk $iterm $unit($inst) }
        }
    }
}

# A clock buffer that feeds spare flops alone takes the unit of their cluster.
dict for {cluster cells} $clusters {
    foreach inst $cells {
        if {$function_of($inst) eq "flop" && [$inst findITerm CLK] ne "NULL"} { walk [$inst findITerm CLK] $owner($cluster) }
    }
}
foreach inst $logic {
    if {![info exists unit($inst)]} { set unit($inst) ports }
}

# CONTROL REGISTERS
# The same rule as the flow's spare placement: every register of control,
# memory test and clock and reset but the counters, and every register at
# the top level of a unit.
set control {}
foreach inst $scan_flops {
    set path [split [plain [$inst getName]] .]
    if {[lindex $path 0] in {u_ctrl u_bist u_clkrst} && ![string match u_counters* [lindex $path 1]]} {
        lappend control $inst
    } elseif {[llength $path] == 2} {
        lappend control $inst
    }
}

# DISTANCES
foreach inst $logic {
    set group $unit($inst)
    lassign [nearest_cluster {*}[centre $inst]] cluster distance
    incr count($group)
    if {![info exists worst($group)] || $distance > [lindex $worst($group) 0]} {
        set worst($group) [list $distance [$inst getName] $cluster]
    }
}
set control_worst {0 none none}
foreach inst $control {
    lassign [nearest_cluster {*}[centre $inst]] cluster distance
    if {$distance > [lindex $control_worst 0]} { set control_worst [list $distance [$inst getName] $cluster] }
}

# UNITS
puts ""
puts [format "%-11s %7s %8s %10s %7s  %s" unit cells clusters "worst um" "reach" "farthest cell"]
set logic_worst 0
set others [lsort [lmap group [array names count] { expr {$group in $units ? [continue] : $group} }]]
foreach group [concat $units $others] {
    set cells [expr {[info exists count($group)] ? $count($group) : 0}]
    set owned_count [expr {[info exists owned($group)] ? [llength $owned($group)] : 0}]
    if {!$cells} {
        if {$group in $units} { fail "unit $group has no logic cells" }
        continue
    }
    lassign $worst($group) distance name cluster
    set logic_worst [expr {max($logic_worst, $distance)}]
    puts [format "%-11s %7d %8d %10.2f %7.1f  %s (%s)" $group $cells $owned_count [expr {$distance / $dbu}] \
        $::env(REACH_UM) [plain $name] $cluster]
    if {$distance > $reach} { fail [format "%s: %s is %.2f um from the nearest cluster, beyond %s um" \
        $group [plain $name] [expr {$distance / $dbu}] $::env(REACH_UM)] }
}
lassign $control_worst distance name cluster
puts [format "%-11s %7d %8s %10.2f %7.1f  %s (%s)" control [llength $control] - [expr {$distance / $dbu}] \
    $::env(CONTROL_REACH_UM) [plain $name] $cluster]
if {![llength $control]} { fail "no control registers found" }
if {$distance > $control_reach} { fail [format "control register %s is %.2f um from the nearest cluster, beyond %s um" \
    [plain $name] [expr {$distance / $dbu}] $::env(CONTROL_REACH_UM)] }

# FUNCTIONS
set total_count 0
set total_area 0.0
foreach inst [array names function_of] {
    set function $function_of($inst)
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters($function) [$master getName]
    set area_of($function) [expr {([info exists area_of($function)] ? $area_of($function) : 0) + $area}]
    incr total_count
    set total_area [expr {$total_area + $area}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set share [expr {100.0 * $total_area / $cell_area}]

puts ""
puts [format "%-11s %6s %10s  %s" function count "area um2" master]
foreach function [lsort [array names masters]] {
    set count_of [tcl::mathop::+ {*}[dict values $masters($function)]]
    puts [format "%-11s %6d %10.3f  %s" $function $count_of $area_of($function) \
        [join [lmap {name number} $masters($function) { expr {[dict size $masters($function)] > 1 ? "$name ($number)" : $name} }] ", "]]
    # Every cluster holds the same cells, so a function resized in one
    # cluster is a fault.
    if {[dict size $masters($function)] > 1} { fail "function $function has [dict size $masters($function)] masters: $masters($function)" }
}
puts [format "%-11s %6d %10.3f  %.2f%% of %.1f um2 of standard cells (fill and decap left out)" \
    total $total_count $total_area $share $cell_area]

# REGIONS
# The regions of the floorplan, from the macro boxes grown by their halos:
# the FIFO macros bound the west strip, the sign memories the east third
# and the east strip, the first-stage banks the north band and the
# residual banks the south band. Between the bands, the centre west ends
# halfway across the banks. The south band east of the residual banks is
# the middle of the south, with control, memory test, clock and reset.
proc macro_box {pattern} {
    set box {1e12 1e12 -1e12 -1e12}
    foreach inst $::macros {
        if {![string match $pattern [plain [$inst getName]]]} continue
        set bbox [$inst getBBox]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin] - $::halo)}] [expr {min($y0, [$bbox yMin] - $::halo)}] \
            [expr {max($x1, [$bbox xMax] + $::halo)}] [expr {max($y1, [$bbox yMax] + $::halo)}]]
    }
    if {[lindex $box 0] > [lindex $box 2]} { fail "no macro matches $pattern for the regions" }
    return $box
}
set fifo [macro_box u_intake.*]
set north_banks [macro_box {u_gather.g_stage\[0\]*}]
set south_banks [macro_box {u_gather.g_stage\[1\]*}]
set north_sign [macro_box u_signflip.u_sign0.*]
set south_sign [macro_box u_signflip.u_sign1.*]

proc region {x y} {
    if {$x < [lindex $::fifo 2]} { return "west strip" }
    if {$x > max([lindex $::north_sign 2], [lindex $::south_sign 2])} { return "east strip" }
    if {$x > min([lindex $::north_sign 0], [lindex $::south_sign 0])} {
        if {$y > [lindex $::north_sign 1] || $y < [lindex $::south_sign 3]} { return "north and south, east third" }
        return centre
    }
    if {$y > [lindex $::north_banks 1]} { return "north band, west half" }
    if {$y < [lindex $::south_banks 3]} {
        if {$x > [lindex $::south_banks 2]} { return "south, middle" }
        return "south band, west half"
    }
    if {$x < ([lindex $::north_banks 0] + [lindex $::north_banks 2]) / 2} { return "centre west" }
    return centre
}

# CLOCK AND SCAN ENABLE TRACES
# A clock goes back to core_clk through buffers, inverters and clock gates,
# a scan enable to the port scan_en through buffers and pairs of inverters.
proc trace {net port through_gates} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [expr {$port in $ports && ($through_gates || $inversions % 2 == 0)}]
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {$through_gates && [string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && ![$master isSequential]} {
            if {[string match *INV* [$master getName]]} { incr inversions }
            set net [[lindex $inputs 0] getNet]
        } else {
            return 0
        }
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set flop_scan_enables {}
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set flop_scan_enables $net 1 }
}

proc tied_in_cluster {net cluster} {
    if {$net eq "NULL"} { return 0 }
    set source [driver $net]
    if {$source eq ""} { return 0 }
    set inst [$source getInst]
    expr {[string match ${cluster}_tie* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]}
}

proc has_loads {net} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# A spare is wired when a data input has left its ties or a gate output
# drives a net. The flops' QN always drives the chain, so it does not count.
proc wired {inst cluster kind} {
    if {$kind eq "tie"} { return 0 }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin ne "D"} continue
        if {[$iterm isInputSignal] && ![tied_in_cluster [$iterm getNet] $cluster]} { return 1 }
        if {$kind eq "gate" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# CLUSTERS
puts ""
puts [format "%-10s %8s %8s  %-28s %-11s %4s %4s  %s" cluster "x um" "y um" region unit used left "clock net"]
set boxes [lmap inst $macros { $inst getBBox }]
set region_clusters {}
set region_cells {}
set region_used {}
set region_changed {}
foreach cluster [lsort [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    set kinds {flop 0 gate 0 tie 0}
    set clocks {}
    set used {flop 0 gate 0}
    foreach inst $cells {
        set function $function_of($inst)
        set kind [expr {$function in {flop tie} ? $function : "gate"}]
        dict incr kinds $kind
        set name [$inst getName]
        set in_use [dict exists $planned_use $name]
        if {[wired $inst $cluster $kind]} {
            dict incr used $kind
            if {!$in_use && [dict size $planned_use]} { fail "$name is wired but the stage report does not list it" }
        } elseif {$in_use} {
            fail "$name is listed as used but is still as placed"
        }

        set cell [$inst getBBox]
        foreach box $boxes {
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                fail "$name lies inside the halo of a macro"
            }
        }

        if {$kind eq "gate" && $in_use} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || [tied_in_cluster $net $cluster])} {
                    fail "$name is used, but its input [[$iterm getMTerm] getName] is [expr {$net eq "NULL" ? "open" : "on a TIELO"}]"
                }
                if {[$iterm isOutputSignal] && ![has_loads $net]} {
                    fail "$name is used, but its output [[$iterm getMTerm] getName] drives nothing"
                }
            }
        } elseif {$kind eq "gate"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![tied_in_cluster [$iterm getNet] $cluster]} {
                    fail "$name/[[$iterm getMTerm] getName] is not on a TIELO of $cluster"
                }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    fail "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                }
            }
        }

        if {$kind eq "flop"} {
            foreach pin {D SE CLK SI} {
                set iterm [$inst findITerm $pin]
                set pin_net($pin) [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$in_use} {
                if {$pin_net(D) eq "NULL" || [tied_in_cluster $pin_net(D) $cluster] || [driver $pin_net(D)] eq ""} {
                    fail "$name is used, but its D is [expr {$pin_net(D) eq "NULL" ? "open" : "not driven by logic"}]"
                }
            } elseif {![tied_in_cluster $pin_net(D) $cluster]} {
                fail "$name/D is not on a TIELO of $cluster"
            }
            if {$pin_net(SE) eq "NULL" || !([dict exists $flop_scan_enables $pin_net(SE)] || [trace $pin_net(SE) scan_en 0])} {
                fail "$name/SE is not on the scan enable tree"
            }
            if {$pin_net(CLK) eq "NULL" || ![trace $pin_net(CLK) core_clk 1]} {
                fail "$name/CLK does not trace back to core_clk"
            } else {
                dict set clocks [$pin_net(CLK) getName] 1
            }
            if {$pin_net(SI) eq "NULL" || ([driver $pin_net(SI)] eq "" && ![llength [$pin_net(SI) getBTerms]])} {
                fail "$name/SI is not driven, so the flop is on no scan chain"
            }
        }
    }
    foreach {kind expected} [list flop $::env(FLOPS) gate $::env(GATES) tie $::env(TIES)] {
        if {[dict get $kinds $kind] != $expected} { fail "$cluster has [dict get $kinds $kind] ${kind}s, not $expected" }
    }
    lassign $middle($cluster) x y
    set place [region $x $y]
    set used_count [expr {[dict get $used flop] + [dict get $used gate]}]
    puts [format "%-10s %8.2f %8.2f  %-28s %-11s %4d %4d  %s" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $place $owner($cluster) $used_count [expr {[llength $cells] - $used_count}] [join [dict keys $clocks] ", "]]
    dict incr region_clusters $place
    foreach kind {flop gate tie} {
        dict incr region_cells [list $place $kind] [dict get $kinds $kind]
    }
    foreach kind {flop gate} {
        dict incr region_used [list $place $kind] [dict get $used $kind]
    }
    if {$used_count} { dict incr region_changed $place }
}

# SPARES BY REGION
# Ties stay in every cluster, so they are counted as left.
puts ""
puts [format "%-28s %8s %6s %10s %10s %10s %10s %5s" region clusters cells "gates used" "flops used" "gates left" "flops left" ties]
set totals {clusters 0 cells 0 gate 0 flop 0 gate_left 0 flop_left 0 tie 0 changed 0}
foreach place [lsort [dict keys $region_clusters]] {
    set row {}
    foreach kind {gate flop} {
        set have [dict get $region_cells [list $place $kind]]
        set taken [dict get $region_used [list $place $kind]]
        dict set row $kind $taken
        dict set row ${kind}_left [expr {$have - $taken}]
    }
    dict set row tie [dict get $region_cells [list $place tie]]
    dict set row clusters [dict get $region_clusters $place]
    dict set row cells [expr {[dict get $row gate] + [dict get $row gate_left] + [dict get $row flop] + [dict get $row flop_left] + [dict get $row tie]}]
    dict set row changed [expr {[dict exists $region_changed $place] ? [dict get $region_changed $place] : 0}]
    dict for {key value} $row { dict incr totals $key $value }
    puts [format "%-28s %8d %6d %10d %10d %10d %10d %5d" $place {*}[lmap key {clusters cells gate flop gate_left flop_left tie} { dict get $row $key }]]
}
puts [format "%-28s %8d %6d %10d %10d %10d %10d %5d" all {*}[lmap key {clusters cells gate flop gate_left flop_left tie} { dict get $totals $key }]]
set used_total [expr {[dict get $totals gate] + [dict get $totals flop]}]

# RESULT
puts ""
foreach text [lrange $failures 0 29] { puts "FAIL $text" }
if {[llength $failures] > 30} { puts "FAIL ... [expr {[llength $failures] - 30}] more" }
set summary [format "%d clusters, %d cells, %.1f um2 (%.2f%% of standard-cell area), logic within %.2f um, control within %.2f um" \
    [dict size $clusters] $total_count $total_area $share [expr {$logic_worst / $dbu}] [expr {[lindex $control_worst 0] / $dbu}]]
if {[info exists ::env(USED)]} {
    append summary [format ", %d used in %d clusters (%d listed by the stage)" $used_total [dict get $totals changed] [dict size $planned_use]]
}
if {[llength $failures]} {
    puts "FAIL spares: $summary, [llength $failures] faults"
    exit 1
}
puts "PASS spares: $summary"
exit 0
