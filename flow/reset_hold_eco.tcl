# LIBRARIES
set corner SS
source [file join [file dirname [info script]] corner_libraries.tcl]

# DESIGN
set base $::env(BASE)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
file delete -force $results/6_1_fill.odb $results/6_1_fill.sdc $results/6_final.sdc
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(PLAN)

set block [ord::get_db_block]
set start_time [clock seconds]
set faults {}
set report [open $reports/6_eco_reset_hold.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc plain {name} { string map {\\ ""} $name }

proc um {value} { format %.2f [expr {$value / 1000.0}] }

# BASE RECORD
# Every cell's master, place and orientation, and a hash of every net's
# wiring, to show afterwards that only the planned nets changed.
proc wiring_hash {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

array set base_cell {}
array set by_name {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set by_name($name) $inst
    set base_cell($name) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set base_wiring {}
foreach net [$block getNets] {
    set base_wiring([$net getName]) [wiring_hash $net]
}

# RESERVED M7 TRACKS
# The base keeps them as obstructions, which the router honours here too.
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr reserved }
}
if {$reserved == 0} { utl::error FLW 950 "The base has no M7 obstructions for the reserved tracks" }

# OBJECTS OF THE PLAN
proc cell {name} {
    if {![info exists ::by_name($name)]} { utl::error FLW 951 "No cell $name in the base" }
    return $::by_name($name)
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 952 "[plain [$inst getName]]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock root of a pin: the first net up its tree that a clock gate or a
# port drives.
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return [$net getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
        set net [$input getNet]
    }
}

set domains {
    core u_clkrst.u_core_rst_sync.stage[1]$_DFF_P_ u_clkrst.core_rst$_DFF_P_
    cfg  u_clkrst.u_cfg_rst_sync.stage[1]$_DFF_P_  u_clkrst.cfg_rst$_DFF_P_
}

# CLUSTERS
# Each cluster's centre and the clock root of its flops.
array set cluster_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} { lappend cluster_cells($cluster) $inst }
}
if {[array size cluster_cells] == 0} { utl::error FLW 953 "The base has no spare clusters" }
array set cluster_center {}
array set cluster_clock {}
foreach cluster [lsort [array names cluster_cells]] {
    set xs {}
    set ys {}
    foreach inst $cluster_cells($cluster) {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set cluster_center($cluster) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set cluster_clock($cluster) [clock_root [pin_net [cell ${cluster}_flop0] CLK]]
}

# The cluster with the least sum of distances to the points that its cells
# will connect to.
proc nearest_cluster {points clock taken} {
    set best ""
    set best_distance 1e18
    foreach cluster [lsort [array names ::cluster_cells]] {
        if {$cluster in $taken} continue
        if {$clock ne "" && $::cluster_clock($cluster) ne $clock} continue
        lassign $::cluster_center($cluster) cx cy
        set distance 0
        foreach point $points {
            lassign $point x y
            set distance [expr {$distance + abs($cx - $x) + abs($cy - $y)}]
        }
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 954 "No spare cluster on clock $clock" }
    return [list $best $best_distance]
}

set taken {}
array set domain_cluster {}
foreach {domain sync_name register_name} $domains {
    set sync [cell $sync_name]
    lassign [center $sync] x y
    lassign [nearest_cluster [list [list $x $y]] [clock_root [pin_net $sync CLK]] $taken] cluster distance
    set domain_cluster($domain) $cluster
    lappend taken $cluster
    say "plan: $domain reset hold in $cluster, [um $distance] um from $sync_name, clock $cluster_clock($cluster)"
}

set read_flops {}
foreach bit {0 1} {
    lappend read_flops [cell "u_ctrl.u_slave.s_axil_rdata\[$bit\]\$_DFFE_PP_"]
}
set id_select [$block findNet $id_select_net]
set id_select_n [$block findNet $id_select_n_net]
if {$id_select eq "NULL" || $id_select_n eq "NULL"} { utl::error FLW 955 "The plan's ID select nets are not in the base" }
# The ID cluster sits between the read data register's two bits, the
# drivers of their old inputs and the drivers of the select and its inverse.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 959 "[$net getName] has no driver"
}
set points {}
foreach inst $read_flops {
    lappend points [center $inst] [center [driver_of [pin_net $inst D]]]
}
lappend points [center [driver_of $id_select]] [center [driver_of $id_select_n]]
lassign [nearest_cluster $points "" $taken] id_cluster distance
lappend taken $id_cluster
say "plan: ID revision in $id_cluster, [um $distance] um in all from the read data bits 0 and 1, their inputs' drivers and the select's"

# WIRE LENGTH
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set total 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr total [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    return $total
}

# EDITS
# A used spare pin leaves its tie for the planned net. Spare gates and tie
# nets are dont_touch in the base, which stops no edit here but is set again
# afterwards.
global_route -start_incremental

set changed {}
set new_nets {}
set used {}

proc note_net {net} {
    if {$net ne "NULL" && $net ni $::changed} {
        lappend ::changed $net
        set ::base_length([$net getName]) [wire_length $net]
    }
}

proc spare_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    note_net $net
    return $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 956 "[plain [$inst getName]] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    if {[string match spare_c* [$inst getName]] && $inst ni $::used} { lappend ::used $inst }
}

proc spare {cluster function} {
    set inst [cell ${cluster}_$function]
    $inst setDoNotTouch 0
    return $inst
}

# LOADS OF THE SYNCHRONIZED RESET
# The scan chain runs from the synchronizer's second stage through the
# repair buffers that also drive its functional loads. Scan inputs keep the
# synchronizer's own output; a buffer or inverter whose fan-out holds a
# scan input is kept and its other loads are taken, and any other load
# moves whole. Each entry is a pin and whether it reads the reset inverted.
proc drives_scan {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[$load getMTerm] getName] eq "SI"} { return 1 }
        set inst [$load getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [drives_scan $output]} { return 1 }
    }
    return 0
}

proc functional_loads {net inverted} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[regexp {^(BUF|HB|INV)} $master] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$output ne "NULL" && [drives_scan $output]} {
            lappend found {*}[functional_loads $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        } else {
            lappend found [list $load $inverted]
        }
    }
    return $found
}

# Per domain: count bits c0 to c2 in three spare flops, whose QN gives their
# inverse; hold = c != 0; rst_early = seen | hold; the count steps while
# holding and starts at 1 when the reset is seen and the registered reset
# is still low.
array set moved_loads {}
foreach {domain sync_name register_name} $domains {
    set cluster $domain_cluster($domain)
    set seen [pin_net [cell $sync_name] QN]
    set register_n [pin_net [cell $register_name] QN]
    set loads [functional_loads $seen 0]
    if {[llength $loads] == 0} { utl::error FLW 957 "No functional load on [$seen getName]" }
    set q {}
    foreach bit {0 1 2} {
        set flop [spare $cluster flop$bit]
        lappend q [pin_net $flop QN]
    }
    lassign $q q0 q1 q2

    set hold    [spare_net eco2_${domain}_hold]
    set early   [spare_net eco2_${domain}_rst_early]
    set carry   [spare_net eco2_${domain}_hold_carry]
    set upper   [spare_net eco2_${domain}_hold_upper]
    set start   [spare_net eco2_${domain}_hold_start]
    set next0   [spare_net eco2_${domain}_hold_next0]
    set next1   [spare_net eco2_${domain}_hold_next1]
    set next2   [spare_net eco2_${domain}_hold_next2]

    # Spare, then its pins and nets
    set netlist [list \
        nand30 [list A $q0 B $q1 C $q2 Y $hold] \
        or20   [list A $seen B $hold Y $early] \
        xor20  [list A $q0 B $q1 Y $next1] \
        nor20  [list A $q0 B $q1 Y $carry] \
        xnor20 [list A $q2 B $carry Y $next2] \
        nand20 [list A $q1 B $q2 Y $upper] \
        ao210  [list A1 $seen A2 $register_n B $upper Y $start] \
        and20  [list A $q0 B $start Y $next0]]
    foreach {function pins} $netlist {
        set gate [spare $cluster $function]
        foreach {pin net} $pins { wire $gate $pin $net }
    }

    foreach bit {0 1 2} {
        wire [spare $cluster flop$bit] D [set next$bit]
    }

    # An inverted load takes the spare NOR2's output, rst_early inverted.
    set early_n ""
    set moved_loads($domain) {}
    foreach item $loads {
        lassign $item iterm inverted
        set target $early
        if {$inverted} {
            if {$early_n eq ""} {
                set early_n [spare_net eco2_${domain}_rst_early_n]
                set gate [spare $cluster nor21]
                wire $gate A $seen
                wire $gate B $hold
                wire $gate Y $early_n
            }
            set target $early_n
        }
        lappend moved_loads($domain) "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] ([$target getName])"
        wire [$iterm getInst] [[$iterm getMTerm] getName] $target
    }
}

# ID revision 0x0002: bit 0 is cleared and bit 1 set when the read data
# register takes the ID.
lassign $read_flops read0 read1
set data0 [pin_net $read0 D]
set data1 [pin_net $read1 D]
set id_bit0 [spare_net eco2_id_read_bit0]
set id_bit1 [spare_net eco2_id_read_bit1]
foreach {function pins} [list and20 [list A $data0 B $id_select_n Y $id_bit0] or20 [list A $data1 B $id_select Y $id_bit1]] {
    set gate [spare $id_cluster $function]
    foreach {pin net} $pins { wire $gate $pin $net }
}
wire $read0 D $id_bit0
wire $read1 D $id_bit1

foreach inst $used {
    if {[string match spare_c*_flop* [$inst getName]]} continue
    $inst setDoNotTouch 1
}

# ROUTING
# Only the changed nets lose their wires.
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $results/6_0_eco_edited.odb
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# CHECKS
set markers 0
if {[file exists $reports/6_eco_route_drc.rpt]} {
    set file [open $reports/6_eco_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
if {$markers > 0} { lappend faults "router DRC markers: $markers" }

set altered {}
array set now {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set now($name) 1
    if {![info exists base_cell($name)]} {
        lappend altered "added $name"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $base_cell($name)} {
        lappend altered "moved or resized $name"
    }
}
foreach name [array names base_cell] {
    if {![info exists now($name)]} { lappend altered "removed $name" }
}
if {[llength $altered]} { lappend faults "cells changed: [join [lrange $altered 0 9] {, }]" }

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unreached {}
foreach net $changed {
    set wire [$net getWire]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set reached 0
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {!$reached && [$iterator next $shape]} {
                set reached [expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] \
                    && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]}]
            }
        }
        if {!$reached} { lappend unreached "[$net getName] at [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $unreached]} { lappend faults "pins not reached by their net: [join $unreached {, }]" }

set changed_names [lmap net $changed { $net getName }]
set rerouted {}
set disturbed {}
array set disturbance {}
foreach net [$block getNets] {
    set name [$net getName]
    set wiring [wiring_hash $net]
    if {[info exists base_wiring($name)] && $base_wiring($name) eq $wiring} continue
    if {$name in $changed_names} {
        lappend rerouted $name
    } else {
        lappend disturbed $name
        set old [expr {[info exists base_wiring($name)] ? $base_wiring($name) : {}}]
        set lost [lmap item $old { expr {$item in $wiring ? [continue] : $item} }]
        set gained [lmap item $wiring { expr {$item in $old ? [continue] : $item} }]
        set disturbance($name) "lost [join $lost {, }]; gained [join $gained {, }]"
    }
}
# The router's repair may shift a neighbour's wire by a track where a new
# pin access needs the room. That is allowed for a few nets, each listed.
if {[llength $disturbed] > 6} { lappend faults "other nets whose wires moved: [llength $disturbed], more than 6" }

# REPORT
say ""
say "SPARE CELLS USED ([llength $used])"
foreach inst $used {
    lassign [$inst getLocation] x y
    say [format "  %-28s %-22s %8s %8s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
say ""
foreach domain {core cfg} {
    say "LOADS MOVED IN THE $domain DOMAIN: [join $moved_loads($domain) {, }]"
}
say ""
say "NETS REROUTED ([llength $rerouted]), wire length before and after the change (um)"
set added_length 0
foreach net $changed {
    set before $base_length([$net getName])
    set after [wire_length $net]
    incr added_length [expr {$after - $before}]
    say [format "  %-36s %3d pins %8s %8s" [$net getName] [llength [$net getITerms]] [um $before] [um $after]]
}
say "WIRE ADDED: [um $added_length] um"
say "OTHER NETS WHOSE WIRES MOVED: [llength $disturbed]"
foreach name [lsort $disturbed] { say "  $name: $disturbance($name)" }
say "CELLS ADDED, REMOVED, MOVED OR RESIZED: [llength $altered]"
say "PINS OF CHANGED NETS NOT REACHED: [llength $unreached]"
say "ROUTER DRC MARKERS: $markers"
say "RESERVED M7 OBSTRUCTIONS: $reserved"

# Each hold flop with the RTL register bit that it holds, for the
# equivalence check's copy of the netlist.
set file [open $reports/6_eco_reset_hold_flops.txt w]
foreach domain {core cfg} {
    foreach bit {0 1 2} { puts $file "$domain_cluster($domain)_flop$bit u_clkrst.${domain}_hold\[$bit\]" }
}
close $file

set file [open $reports/6_eco_reset_hold_cells.txt w]
foreach inst $used { puts $file [$inst getName] }
close $file

set file [open $reports/6_eco_reset_hold_nets.txt w]
foreach net $new_nets { puts $file [$net getName] }
close $file

say ""
say "eco reset hold: [llength $used] spare cells used, 0 cells added, [llength $altered] cells changed"
say "eco reset hold: [llength $rerouted] nets rerouted, [um $added_length] um of wire added, [llength $disturbed] other nets with moved wires"
say "eco reset hold: [llength $unreached] pins unreached, router DRC markers $markers"
say "eco reset hold: run time [expr {[clock seconds] - $start_time}] s"
foreach fault $faults { say "FAIL $fault" }
close $report
if {[llength $faults]} { utl::error FLW 958 "[llength $faults] faults, see $reports/6_eco_reset_hold.rpt" }

# OUTPUTS
# Ports, clocks and the port budgets' registers are the base's, so the
# final report takes the base's SDC.
write_db $results/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
