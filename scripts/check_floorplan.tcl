read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
set checks 0

proc judge {rule ok text} {
    upvar failures failures checks checks
    incr checks
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
}

proc um {value} { upvar dbu dbu; expr {double($value) / $dbu} }

proc setting {name} {
    set file [open $::env(CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} { return "" }
    string trim $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set placed [expr {[llength $cells] && [[lindex $cells end] isPlaced] && ![[lindex $cells end] isFixed]}]

# OUTLINE AND UTILIZATION
# The utilization is judged on the floorplan, with the flops swapped and
# nothing placed yet, and the chains on the placed database.
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($aspect - 1.2) < 0.01}] [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {!$placed} {
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        if {[string match "TAPCELL*" [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100 * $area / $core_area}]
    judge utilization [expr {abs($utilization - 48.0) <= 0.5}] [format "%.2f%% of the core (cells after the scan swap and macros), target 48%%" $utilization]
}

# MACROS
set halo [setting MACRO_ROWS_HALO_X]
judge halo-setting [expr {$halo == 5 && [setting MACRO_ROWS_HALO_Y] == 5}] "rows cut $halo um around each macro"
set halo_dbu [expr {round($halo * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    judge orientation [expr {$orient in {R0 MY MX R180}}] "$name is $orient"

    # Every macro has its pins on the west edge of its master, so the pin edge
    # is west for R0 and MX and east for MY and R180. The 5 um beyond the halo
    # must hold rows for logic.
    set box [$macro getBBox]
    if {$orient in {R0 MX}} {
        set x1 [expr {[$box xMin] - 2 * $halo_dbu}]
        set x2 [expr {[$box xMin] - $halo_dbu}]
    } else {
        set x1 [expr {[$box xMax] + $halo_dbu}]
        set x2 [expr {[$box xMax] + 2 * $halo_dbu}]
    }
    set free [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && $x1 < [$other_box xMax] + $halo_dbu && $x2 > [$other_box xMin] - $halo_dbu
                && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} { set free 0 }
    }
    judge pin-edge $free "$name faces its pins [expr {$orient in {R0 MX} ? "west" : "east"}] onto a logic channel"
}

# Each macro lies inside the core, fixed, and clear of every other macro.
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal [$macro getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
                && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend illegal "[$macro getName] on [$other getName]"
        }
    }
}
judge macro-legal [expr {![llength $illegal]}] "[llength $macros] macros inside the core, fixed and apart [lrange $illegal 0 3]"

# Halos: no cell within 5 um of a macro.
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_dbu + 1 && [$cell xMin] < [$box xMax] + $halo_dbu - 1
                && [$cell yMax] > [$box yMin] - $halo_dbu + 1 && [$cell yMin] < [$box yMax] + $halo_dbu - 1} {
            incr intruders
            if {$intruders <= 5} { puts "     [$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
judge halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]} {
            incr unconnected
        }
    }
}
judge supply-pins [expr {$unconnected == 0}] "$unconnected supply pins off VDD and VSS"

# PINS
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side none
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    switch -glob $name {
        s_axis_* { set want west }
        out_*    { set want east }
        default  { set want south }
    }
    if {$side ne $want} { dict lappend sides wrong "$name ($side)" }
    dict set centre $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
judge pin-sides [expr {![dict exists $sides wrong]}] [expr {[dict exists $sides wrong] ? "off their edge: [lrange [dict get $sides wrong] 0 9]" : "code stream west, weight output east, the rest south"}]
set order_ok 1
for {set bit 1} {$bit < 512} {incr bit} {
    if {[lindex [dict get $centre "out_data\[$bit\]"] 1] >= [lindex [dict get $centre "out_data\[[expr {$bit - 1}]\]"] 1]} { set order_ok 0 }
}
judge lane-order $order_ok "out_data runs from bit 0 in the north to bit 511 in the south"
set clock_x [um [lindex [dict get $centre core_clk] 0]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
judge clock-pin [expr {abs($clock_x - $middle) <= 5.0}] [format "core_clk at %.1f um, middle of the south edge %.1f um" $clock_x $middle]

# ROUTING LAYERS AND RESERVED TRACKS
judge signal-layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "signal routing [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set m7 [$tech findLayer M7]
set track_xs [[$block findTrackGrid $m7] getGridX]
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set missing 0
set extra 0
for {set index 0} {$index < [llength $track_xs]} {incr index} {
    set is_obstructed [dict exists $obstructed [lindex $track_xs $index]]
    if {$index % 3 == 0 && !$is_obstructed} { incr missing }
    if {$index % 3 != 0 && $is_obstructed} { incr extra }
}
judge reserved-m7 [expr {$missing == 0 && $extra == 0}] \
    "every third of [llength $track_xs] M7 tracks obstructed over the die height ($missing missing, $extra others)"

set supply_layers [dict create]
set long_m7 0
set m7_on_reserved 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict set supply_layers $layer 1
            if {$layer eq "M7"} {
                if {[$box dy] > 1000 || [$box dx] > [$m7 getWidth]} { incr long_m7 }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[dict exists $obstructed $x]} { incr m7_on_reserved }
            }
        }
    }
}
judge power-layers [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && $long_m7 == 0 && $m7_on_reserved == 0}] \
    "supply on [lsort [dict keys $supply_layers]], $long_m7 M7 straps, $m7_on_reserved M7 shapes on reserved tracks"
set signal_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} { incr signal_high }
            }
        }
    }
}
judge signal-pins [expr {$signal_high == 0}] "$signal_high signal pins above M7"

# SCAN
set plain 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain }
    if {[$inst findITerm SI] ne "NULL"} { lappend scan_flops $inst }
}
judge scan-swap [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain storage cells without scan"

proc is_repeater {inst} { regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName] }

# The driver of a net, traced back through buffers and inverters, as
# {port NAME} or {inst INSTANCE}; empty where nothing drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {![is_repeater $driver]} { return [list inst $driver] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return {}
}

if {$placed} {
    set first_stages [dict create]
    foreach flop $scan_flops {
        lassign [source_of [[$flop findITerm D] getNet]] kind source
        if {$kind eq "port" && $source in {core_rst_n cfg_rst_n bist_run}} {
            dict set first_stages [$flop getName] 1
        }
    }
    judge synchronizers [expr {[dict size $first_stages] >= 3}] "[dict size $first_stages] synchronizer first stages found from core_rst_n, cfg_rst_n and bist_run"

    set lengths {}
    set seen [dict create]
    set broken {}
    set sync_ends {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        lassign [source_of [$port getNet]] kind flop
        if {$kind eq "inst" && [dict exists $first_stages [$flop getName]]} {
            lappend sync_ends "$chain ([$flop getName])"
        }
        set length 0
        while {$kind eq "inst" && [$flop findITerm SI] ne "NULL"} {
            if {[dict exists $seen [$flop getName]]} { lappend broken "$chain loops at [$flop getName]"; break }
            dict set seen [$flop getName] $chain
            incr length
            lassign [source_of [[$flop findITerm SI] getNet]] kind flop
        }
        if {$kind ne "port" || $flop ne "scan_in\[$chain\]"} {
            lappend broken "$chain starts at [expr {$kind eq "inst" ? [$flop getName] : $flop}]"
        }
        lappend lengths $length
    }
    judge chains [expr {![llength $broken] && [dict size $seen] == [llength $scan_flops]}] \
        "16 chains from scan_in to scan_out hold [dict size $seen] of [llength $scan_flops] scan flops [lrange $broken 0 3]"
    judge chain-balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
        "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    judge chain-ends [expr {![llength $sync_ends]}] "chains that end on a synchronizer's first stage: [llength $sync_ends] $sync_ends"

    # scan_en reaches every SE pin through a tree of buffers.
    set enables 0
    set fanout 0
    set stack [list [[$block findBTerm scan_en] getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        set fanout [expr {max($fanout, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend stack [$out getNet] } }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr enables
            }
        }
    }
    set gates 0
    foreach inst $cells { if {[string match "ICG*" [[$inst getMaster] getName]]} { incr gates } }
    judge scan-enable [expr {$enables == [llength $scan_flops] + $gates && $fanout <= 128}] \
        "scan_en reaches $enables of [expr {[llength $scan_flops] + $gates}] SE pins (flops and $gates clock gates), largest fanout $fanout"
}

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} { exit 1 }
