# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# DESIGN
set base $::env(BASE)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
file delete -force $results/6_1_fill.odb $results/6_1_fill.sdc $results/6_final.sdc
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]
set report [open $reports/6_eco_scan_enable.rpt w]
set faults {}

proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc plain {name} { string map {\\ ""} $name }

proc microns {value} { format %.3f [expr {$value / 1000.0}] }

# WIRING OF THE BASE
# A CRC of each net's shapes, to find every net whose wires moved.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set text ""
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            append text "[[$shape getTechVia] getName] [$shape xMin] [$shape yMin];"
        } else {
            append text "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
        }
    }
    zlib crc32 $text
}

foreach net [$block getNets] {
    set base_wire([$net getName]) [wire_signature $net]
}

# PLACES OF THE BASE
foreach inst [$block getInsts] {
    set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
    set base_status([$inst getName]) [$inst getPlacementStatus]
}

# MACRO ENABLE PINS
set enable_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain [$inst getName]]
    if {[regexp {g_stage\[(\d+)\]\.g_bank\[(\d+)\]} $name -> stage bank]} {
        set short stage${stage}_bank$bank
    } elseif {[regexp {u_(fifo_low|fifo_high|sign0|sign1)\.} $name -> unit]} {
        set short $unit
    } else {
        utl::error FLW 930 "Macro $name is not one of the twelve memories"
    }
    foreach pin {ce_in wen_in ren_in} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        lappend enable_pins [list $inst $short $iterm [string map {_in ""} $pin] $name/$pin]
    }
}
if {[llength $enable_pins] != 14} {
    utl::error FLW 931 "[llength $enable_pins] macro enable pins found, not 14"
}

# SLACK AT THE ENABLE PINS
# Setup at the slow corner and hold at the fast one, in the flow's own mode
# with scan_en free: the worst path into each pin, then the worst from
# scan_en alone.
define_process_corner -ext_model_index 0 X

proc pin_slacks {} {
    global enable_pins rules results
    extract_parasitics -ext_model_file $rules
    write_spef $results/6_eco_timing.spef
    read_spef $results/6_eco_timing.spef
    file delete $results/6_eco_timing.spef
    set slacks {}
    foreach pin $enable_pins {
        lassign $pin macro short iterm kind name
        set sta_pin [get_pins $name]
        set figures {}
        foreach {delay scene} {max slow min fast} {
            foreach from [list {} [list -from [get_ports scan_en]]] {
                set path [find_timing_paths {*}$from -to $sta_pin -path_delay $delay -scenes $scene]
                lappend figures [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
            }
        }
        dict set slacks $short/$kind $figures
    }
    return $slacks
}

set base_slacks [pin_slacks]

# SCAN ENABLE TREE
# Drivers whose output carries scan_en itself, not its complement: the tree
# holds inverter pairs.
set tree_drivers {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} continue
        set output [$inst findITerm Y]
        set output_inverted [expr {[string match INV* $master] ? !$inverted : $inverted}]
        if {!$output_inverted} { lappend tree_drivers $output }
        lappend queue [list [$output getNet] $output_inverted]
    }
}

# ROWS BESIDE THE PINS
# Each new cell goes on sites that hold only fill or decap. Where the
# router has wires over those sites, pin access pushes other nets aside, so
# the spot search counts the M1, M2 and V1 shapes over each footprint.
set reach_x 20000
set reach_y 4000
set regions {}
foreach pin $enable_pins {
    lassign [[lindex $pin 2] getAvgXY] found x y
    lappend regions [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}

proc in_regions {x0 y0 x1 y1} {
    global regions
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} { return 1 }
    }
    return 0
}

proc is_fill {master} { regexp {^(FILLER|DECAP)} [$master getName] }

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![in_regions [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    lappend rows $row
    set row_blocked([$row getName]) {}
    set row_wires([$row getName]) {}
}

proc rows_under {x0 y0 x1 y1} {
    global rows
    set found {}
    foreach row $rows {
        set box [$row getBBox]
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} { lappend found $row }
    }
    return $found
}

set region_fill {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_regions [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    if {[is_fill [$inst getMaster]]} {
        lappend region_fill [$inst getName]
        continue
    }
    foreach row [rows_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend row_blocked([$row getName]) [list [$box xMin] [$box xMax]]
    }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[[$shape getTechVia] getName] ne "VIA12"} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} continue
        if {![in_regions [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        foreach row [rows_under [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            lappend row_wires([$row getName]) [list [$shape xMin] [$shape xMax]]
        }
    }
}

proc wires_over {row x0 x1} {
    global row_wires
    set count 0
    foreach span $row_wires([$row getName]) {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { incr count }
    }
    return $count
}

# The free spot nearest to a point, within 3 um of its height and 12 um in
# all. A wire shape over the footprint costs as much as 0.5 um of distance.
proc best_spot {target_x target_y width} {
    global rows row_blocked
    set best {}
    set best_cost 1e18
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set center_y [expr {($y + [$box yMax]) / 2.0}]
        if {abs($center_y - $target_y) > 3000} continue
        set left [$box xMin]
        foreach blocked [concat [lsort -integer -index 0 $row_blocked([$row getName])] [list [list [$box xMax] [$box xMax]]]] {
            lassign $blocked gap_end next_left
            for {set x $left} {$x + $width <= $gap_end} {incr x $site} {
                set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($center_y - $target_y)}]
                if {$distance > 12000} continue
                set wires [wires_over $row $x [expr {$x + $width}]]
                set cost [expr {$distance + 500 * $wires}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row $x $y $distance $wires]
                }
            }
            set left [expr {max($left, $next_left)}]
        }
    }
    return $best
}

proc take_spot {row x width} {
    global row_blocked
    lappend row_blocked([$row getName]) [list $x [expr {$x + $width}]]
}

# SPOTS
# The gates go beside their pins first, then each macro's inverter beside
# its gates.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set gate_width [$gate_master getWidth]
set inverter_width [$inverter_master getWidth]
set spots {}
set macros {}
foreach pin $enable_pins {
    lassign $pin macro short iterm kind
    lassign [$iterm getAvgXY] found x y
    set spot [best_spot $x $y $gate_width]
    if {![llength $spot]} { utl::error FLW 932 "No free sites beside $short/$kind" }
    take_spot [lindex $spot 0] [lindex $spot 1] $gate_width
    dict lappend spots $short [list gate $kind $iterm {*}$spot]
    if {$short ni $macros} { lappend macros $short }
}
foreach short $macros {
    set xs {}
    set ys {}
    foreach spot [dict get $spots $short] {
        lappend xs [expr {[lindex $spot 4] + $gate_width / 2}]
        lappend ys [expr {[lindex $spot 5] + [$gate_master getHeight] / 2}]
    }
    set spot [best_spot [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $inverter_width]
    if {![llength $spot]} { utl::error FLW 933 "No free sites for the inverter of $short" }
    take_spot [lindex $spot 0] [lindex $spot 1] $inverter_width
    dict lappend spots $short [list inverter {} {} {*}$spot]
}

# EDITS
# The global router follows every edit from here to -end_incremental.
global_route -start_incremental

# FILL UNDER THE NEW CELLS
set removed {}
foreach short $macros {
    foreach spot [dict get $spots $short] {
        lassign $spot role kind iterm row x y
        set width [expr {$role eq "gate" ? $gate_width : $inverter_width}]
        foreach name $region_fill {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            if {[$box yMin] != $y || [$box xMin] >= $x + $width || [$box xMax] <= $x} continue
            lappend removed [list $name [[$inst getMaster] getName] [$box xMin] [$box yMin]]
            odb::dbInst_destroy $inst
        }
    }
}

# NEW CELLS
# Each enable pin leaves its net for the output of an AND2 whose other input
# is scan_en inverted. Each macro's inverter takes scan_en from the nearest
# tree driver of the true polarity, so that only that net gains a load.
proc place_cell {inst row x y} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set added {}
set changed_nets {}
set tree_loads {}
foreach short $macros {
    lassign [lsearch -inline -index 0 [dict get $spots $short] inverter] role kind iterm row x y
    set inverter [odb::dbInst_create $block $inverter_master eco_scan_inv_$short]
    place_cell $inverter $row $x $y
    lappend added [list $inverter "scan_en of $short"]

    set nearest ""
    set best 1e18
    foreach driver $tree_drivers {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    set tree_net [$nearest getNet]
    [$inverter findITerm A] connect $tree_net
    lappend tree_loads [list $short [plain [[$nearest getInst] getName]] [[[$nearest getInst] getMaster] getName] \
        [$tree_net getName] [microns $best]]
    if {$tree_net ni $changed_nets} { lappend changed_nets $tree_net }

    set inverted [odb::dbNet_create $block eco_scan_en_n_$short]
    [$inverter findITerm Y] connect $inverted
    lappend changed_nets $inverted

    foreach spot [dict get $spots $short] {
        lassign $spot role kind iterm row x y
        if {$role ne "gate"} continue
        set gate [odb::dbInst_create $block $gate_master eco_scan_gate_${short}_$kind]
        place_cell $gate $row $x $y
        lappend added [list $gate "$short ${kind}_in"]
        set old [$iterm getNet]
        set gated [odb::dbNet_create $block eco_gated_${short}_$kind]
        $iterm disconnect
        $iterm connect $gated
        [$gate findITerm A] connect $old
        [$gate findITerm B] connect $inverted
        [$gate findITerm Y] connect $gated
        lappend changed_nets $old $gated
    }
}
global_connect
foreach item $added {
    set inst [lindex $item 0]
    foreach supply {VDD VSS} {
        set net [[$inst findITerm $supply] getNet]
        if {$net eq "NULL" || [$net getName] ne $supply} {
            utl::error FLW 934 "[$inst getName]/$supply is not on $supply"
        }
    }
}

# LEGALIZATION
# Every cell of the base is locked, so only the new ones may move.
foreach inst [$block getInsts] {
    if {[info exists base_status([$inst getName])]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists base_status($name)]} { $inst setPlacementStatus $base_status($name) }
}
check_placement -verbose
foreach short $macros {
    foreach spot [dict get $spots $short] {
        lassign $spot role kind iterm row x y
        set name [expr {$role eq "gate" ? "eco_scan_gate_${short}_$kind" : "eco_scan_inv_$short"}]
        if {[[$block findInst $name] getLocation] ne [list $x $y]} {
            lappend faults "$name left its spot in legalization"
        }
    }
}

# ROUTING
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# TIMING AFTER ROUTING
# The change must not break a path into the enable pins. No repair is
# written, because none was needed when the change was made: a miss stops
# the stage instead.
set eco_slacks [pin_slacks]
set misses {}
dict for {pin figures} $eco_slacks {
    foreach figure $figures {
        if {$figure ne "-" && $figure < 0} { lappend misses $pin }
    }
}
if {[llength $misses]} {
    utl::error FLW 935 "Timing misses at [lsort -unique $misses]: [dict filter $eco_slacks key {*}$misses]"
}

# FILL
# The platform's fillers and decaps in the order of the flow's fill step, on
# the sites that the new cells left free.
set fill_cells {}
foreach vt {L R SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$vt
    }
}
filler_placement -prefix eco_filler_ $fill_cells
set refilled {}
foreach inst [$block getInsts] {
    if {[string match eco_filler_* [$inst getName]]} {
        lappend refilled [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
global_connect

# CHECKS
# The route's own report holds one entry for each marker left. Each pin of
# a changed net must be touched by that net's wires.
check_placement -verbose
set file [open $reports/6_eco_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
if {$markers > 0} { lappend faults "router DRC markers: $markers" }

proc touches {box shape} {
    expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]}
}

set unreached {}
foreach net $changed_nets {
    set wire [$net getWire]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set reached 0
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {!$reached && [$shapes next $shape]} { set reached [touches $box $shape] }
        }
        if {!$reached} { lappend unreached "[$net getName] at [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $unreached]} { lappend faults "pins that their net's wires do not reach: [join $unreached {, }]" }

set moved {}
set removed_names [lmap item $removed { lindex $item 0 }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_place($name)]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $base_place($name) || [$inst getPlacementStatus] ne $base_status($name)} {
        lappend moved $name
    }
}
set lost {}
foreach name [array names base_place] {
    if {[$block findInst $name] eq "NULL" && $name ni $removed_names} { lappend lost $name }
}
if {[llength $moved]} { lappend faults "cells of the base moved: [llength $moved]" }
if {[llength $lost]} { lappend faults "cells of the base removed other than fill: [llength $lost]" }
if {[llength $added] > 52} { lappend faults "[llength $added] cells added, over twice the 26 planned" }

# WIRES THAT MOVED
set changed_names [lmap net $changed_nets { $net getName }]
set rerouted {}
set disturbed {}
foreach net [$block getNets] {
    set name [$net getName]
    set signature [wire_signature $net]
    if {[info exists base_wire($name)] && $base_wire($name) == $signature} continue
    if {$name in $changed_names} {
        lappend rerouted $name
    } else {
        lappend disturbed $name
    }
}
foreach name $changed_names {
    if {$name ni $rerouted} { lappend faults "changed net $name kept its old wires" }
}
if {[llength $disturbed]} { lappend faults "other nets whose wires moved: [llength $disturbed]" }

# REPORT
# Table rows are indented, so that only the summary lines at the end start
# with "eco".
say "SCAN ENABLE GATING OF THE MACRO ENABLES"
say "base $base/6_final.odb"
say ""
say "CELLS ADDED ([llength $added])"
say [format "  %-36s %-20s %9s %9s %-4s %-24s %7s %5s" instance master x_um y_um orient serves dist_um wires]
foreach short $macros {
    foreach spot [dict get $spots $short] {
        lassign $spot role kind iterm row x y distance wires
        set name [expr {$role eq "gate" ? "eco_scan_gate_${short}_$kind" : "eco_scan_inv_$short"}]
        set inst [$block findInst $name]
        set item [lsearch -inline -index 0 $added $inst]
        say [format "  %-36s %-20s %9s %9s %-4s %-24s %7s %5d" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
            [$inst getOrient] [lindex $item 1] [microns $distance] $wires]
    }
}
say "dist_um is from the cell's centre to its macro pin (gates) or to its gates (inverters). wires counts"
say "the M1, M2 and V1 shapes of the base over the footprint."
say ""
say "SCAN ENABLE TAPS"
say [format "  %-14s %-24s %-22s %-14s %8s" macro driver master net dist_um]
foreach tap $tree_loads { say [format "  %-14s %-24s %-22s %-14s %8s" {*}$tap] }
say ""
say "FILL REMOVED ([llength $removed])"
foreach item $removed {
    lassign $item name master x y
    say [format "  %-24s %-24s %9s %9s" $name $master [microns $x] [microns $y]]
}
say ""
say "FILL ADDED ([llength $refilled])"
foreach item $refilled {
    lassign $item name master x y
    say [format "  %-24s %-24s %9s %9s" $name $master [microns $x] [microns $y]]
}
say ""
say "CELLS OF THE BASE MOVED: [llength $moved]"
foreach name $moved { say "  $name" }
say "CELLS OF THE BASE REMOVED OTHER THAN FILL: [llength $lost]"
foreach name $lost { say "  $name" }
say ""
say "NETS REROUTED ([llength $rerouted])"
foreach name [lsort $rerouted] { say "  $name" }
say "OTHER NETS WHOSE WIRES MOVED: [llength $disturbed]"
foreach name [lsort $disturbed] { say "  $name" }
say ""
say "ROUTING CHECKS"
say "  check_placement: passed"
say "  pins of the changed nets not reached by their wires: [llength $unreached]"
say "  router DRC markers: $markers"
say ""
say "SLACK AT THE ENABLE PINS (ps)"
say "Flow mode with scan_en free, setup at SS and hold at FF, both corners in one session with parasitics"
say "extracted in the stage. 'all' is the worst path into the pin, 'se' the worst from scan_en, which has"
say "no path to these pins in the base."
say [format "  %-18s %9s %9s %9s %9s   %9s %9s %9s %9s" "" "setup" "" "" "" "hold" "" "" ""]
say [format "  %-18s %9s %9s %9s %9s   %9s %9s %9s %9s" pin base_all eco_all base_se eco_se base_all eco_all base_se eco_se]
set worst_setup 1e9
set worst_hold 1e9
foreach pin $enable_pins {
    set key [lindex $pin 1]/[lindex $pin 3]
    lassign [dict get $base_slacks $key] base_setup base_setup_se base_hold base_hold_se
    lassign [dict get $eco_slacks $key] eco_setup eco_setup_se eco_hold eco_hold_se
    say [format "  %-18s %9s %9s %9s %9s   %9s %9s %9s %9s" $key $base_setup $eco_setup $base_setup_se $eco_setup_se \
        $base_hold $eco_hold $base_hold_se $eco_hold_se]
    set worst_setup [expr {min($worst_setup, $eco_setup)}]
    set worst_hold [expr {min($worst_hold, $eco_hold)}]
}
say "Repair: none, every path into the 14 pins meets setup and hold."
say ""

# SUMMARY
say "eco scan enable: [llength $added] cells added, [llength $removed] fill and decap cells removed, [llength $refilled] added back"
say "eco scan enable: [llength $rerouted] nets rerouted, [llength $disturbed] other nets with moved wires, [llength $moved] cells of the base moved"
say "eco scan enable: [llength $unreached] pins of changed nets unreached, router DRC markers $markers"
say "eco scan enable: enable pins at worst $worst_setup ps setup (SS) and $worst_hold ps hold (FF), flow mode"
say "eco scan enable: run time [expr {[clock seconds] - $start_time}] s"
foreach fault $faults { say "FAIL $fault" }
close $report
if {[llength $faults]} {
    utl::error FLW 937 "[llength $faults] faults, see $reports/6_eco_scan_enable.rpt"
}

# OUTPUTS
# The final report of the flow variant reads the filled database and its
# SDC. The SDC is the base's, because ports, clocks and the registers that
# the port budgets refer to are unchanged.
write_db $results/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
