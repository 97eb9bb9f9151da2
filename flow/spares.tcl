# SPARE CELLS
# Clusters of spare gates and scan flops for later metal-only fixes, created
# after global placement and ahead of the scan stitch, so that the stitch
# puts the spare flops on the chains with the rest. Cluster sites come from
# a grid over the core, from every logic cell left beyond the reach of the
# grid's clusters, and from every control register beyond the control reach.
# The specification's section on spare cells gives the mix and the distances.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [[$::db getTech] getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set pitch   [expr {round($::env(SPARE_PITCH_UM) * $::dbu)}]
# Sites are chosen with a margin inside each reach, because detailed
# placement moves a cluster's cells by a micron or two and the repairs add
# logic cells after this step; the spare check measures the final layout.
set margin  [expr {round($::env(SPARE_REACH_MARGIN_UM) * $::dbu)}]
set reach   [expr {round($::env(SPARE_REACH_UM) * $::dbu) - $margin}]
set control_reach [expr {round($::env(SPARE_CONTROL_REACH_UM) * $::dbu) - $margin}]
set fast_vt $::env(SPARE_FAST_VT)

# CLUSTER MIX
# function, master, count; the flops and ties are handled apart below
set mix [list \
    nand2 NAND2x1_ASAP7_75t_R 2  nor2 NOR2x1_ASAP7_75t_R 2  inv INVx2_ASAP7_75t_R 2 \
    and2 AND2x2_ASAP7_75t_R 1  or2 OR2x2_ASAP7_75t_R 1  xor2 XOR2x1_ASAP7_75t_R 1 \
    xnor2 XNOR2x1_ASAP7_75t_R 1  ao22 AO22x1_ASAP7_75t_R 1  aoi22 AOI22x1_ASAP7_75t_R 1 \
    oai21 OAI21x1_ASAP7_75t_R 1  ao21 AO21x1_ASAP7_75t_R 1  nand3 NAND3x1_ASAP7_75t_R 1 \
    buf BUFx4_ASAP7_75t_R 1 \
    fast_nand2 NAND2x1_ASAP7_75t_$fast_vt 1  fast_inv INVx2_ASAP7_75t_$fast_vt 1]
set flop_master [$::db findMaster SDFHx1_ASAP7_75t_R]
set flop_count  4
set ::tie_master  [$::db findMaster TIELOx1_ASAP7_75t_R]
set gate_tie_loads 20

# KEEP-OUTS
# Macros with their halos, widened by half a cluster so that no spare lands
# inside a halo once the cluster is laid out around its site.
set halo_x [expr {round(($::env(SPARE_HALO_UM) + 3.0) * $::dbu)}]
set halo_y [expr {round(($::env(SPARE_HALO_UM) + 1.5) * $::dbu)}]
set ::keepouts {}
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc blocked {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

# A site inside a keep-out moves to the nearest free point, on a 1 um grid
# and at most 40 um away, inside the core.
proc free_site {x y} {
    set margin [expr {round(4 * $::dbu)}]
    set x0 [expr {[$::core xMin] + $margin}]
    set y0 [expr {[$::core yMin] + $margin}]
    set x1 [expr {[$::core xMax] - $margin}]
    set y1 [expr {[$::core yMax] - $margin}]
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    if {[blocked $x $y] eq ""} { return [list $x $y] }
    set step $::dbu
    for {set radius 1} {$radius <= 40} {incr radius} {
        set best {}
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            set rest [expr {$radius - abs($dx)}]
            foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 || [blocked $cx $cy] ne ""} continue
                return [list $cx $cy]
            }
        }
    }
    utl::error FLW 910 "Spares: no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# LOGIC CELLS AND CONTROL REGISTERS
# Control registers are the single registers of each unit and every register
# of control, memory test and clock and reset; the wide arrays of the
# datapath, the window and the counters are left to the grid.
set logic {}
set control {}
set ::flops {}
foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    lappend logic $point
    if {[$inst findITerm SI] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    lappend ::flops [list {*}$point $inst]
    set path [split $name .]
    if {[lindex $path 0] in {u_ctrl u_bist u_clkrst} && ![string match u_counters* [lindex $path 1]]} {
        lappend control $point
    } elseif {[llength $path] == 2} {
        lappend control $point
    }
}

# SITES
# Each site is {x y kind clock}; an empty clock means that of the nearest
# register. A site moved out of a keep-out next to a site already taken
# is dropped.
proc distance_to_sites {x y} {
    set best 1e12
    foreach site $::sites {
        lassign $site sx sy
        set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
    }
    return $best
}

set ::sites {}
for {set y [expr {[$::core yMin] + $pitch / 2}]} {$y < [$::core yMax]} {incr y $pitch} {
    for {set x [expr {[$::core xMin] + $pitch / 2}]} {$x < [$::core xMax]} {incr x $pitch} {
        lassign [free_site $x $y] sx sy
        if {[distance_to_sites $sx $sy] > $pitch / 3} { lappend ::sites [list $sx $sy grid ""] }
    }
}
foreach point $logic {
    lassign $point x y
    if {[distance_to_sites $x $y] <= $reach} continue
    lassign [free_site $x $y] sx sy
    if {[distance_to_sites $sx $sy] > $pitch / 3} { lappend ::sites [list $sx $sy logic ""] }
}
foreach point $control {
    lassign $point x y
    if {[distance_to_sites $x $y] <= $control_reach} continue
    lassign [free_site $x $y] sx sy
    if {[distance_to_sites $sx $sy] > $pitch / 3} { lappend ::sites [list $sx $sy control ""] }
}

# Beside the last stage of each reset synchronizer, a cluster on the
# synchronizer's own clock, for a reset-length counter.
foreach flop $::flops {
    lassign $flop x y inst
    if {![regexp {rst_sync\.stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} continue
    set name [string map {\\ ""} [$inst getName]]
    set last($name) $stage
}
foreach flop $::flops {
    lassign $flop x y inst
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*rst_sync)\.stage\[(\d+)\]} $name -> sync stage]} continue
    set deepest 1
    foreach other [array names last $sync.stage*] { if {$last($other) > $stage} { set deepest 0 } }
    if {!$deepest} continue
    lappend ::sites [list {*}[free_site [expr {$x + round(5 * $::dbu)}] $y] reset [[$inst findITerm CLK] getNet]]
}

# CLOCK OF A CLUSTER
# The spare flops take the clock of the nearest register at the root of its
# unit: the output of the unit's root gate, cfg_clk, or core_clk itself for
# the reset synchronizers. The tree builder then puts them on that unit's
# tree, and they run whenever the unit runs.
proc nearest_flop {x y} {
    set best ""
    set best_distance 1e12
    foreach flop $::flops {
        lassign $flop fx fy inst
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc root_clock {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match u_clkrst.* [$driver getName]]} { return $net }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

# LAYOUT OF A CLUSTER
# The cells go into rows of at most 4 um around the site, on the row and
# site grid; detailed placement legalizes them with the rest.
set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set ::row_width  [expr {round(4 * $::dbu)}]

proc place_cluster {cells x y} {
    set widths [lmap inst $cells { [$inst getMaster] getWidth }]
    set rows [expr {int(ceil(double([tcl::mathop::+ {*}$widths]) / $::row_width))}]
    set row_y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height - $rows / 2) * $::row_height}]
    set start [expr {[$::core xMin] + (($x - $::row_width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
    set cursor $start
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $start + $::row_width} {
            set cursor $start
            incr row_y $::row_height
        }
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
}

# Each tie cell is kept from the repairs, as are the gates, and its net once
# every load is on it.
proc new_tie {prefix number} {
    set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie$number]
    set net [odb::dbNet_create $::block ${prefix}_tie${number}_low]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    return [list $tie $net]
}

# CLUSTERS
set report [open $::env(REPORTS_DIR)/spares.txt w]
set created 0
set index 0
foreach site $::sites {
    lassign $site x y kind clock
    set prefix [format "spare_c%02d" $index]
    set cells {}

    lassign [new_tie $prefix 0] tie net
    lappend cells $tie
    set gate_net $net
    set loads 0
    set tie_number 1

    foreach {function master_name count} $mix {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 911 "Spares: no cell $master_name" }
        for {set number 0} {$number < $count} {incr number} {
            set gate [odb::dbInst_create $::block $master ${prefix}_${function}$number]
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$loads == $gate_tie_loads} {
                    lassign [new_tie $prefix $tie_number] tie gate_net
                    lappend cells $tie
                    incr tie_number
                    set loads 0
                }
                $iterm connect $gate_net
                incr loads
            }
            $gate setDoNotTouch 1
            lappend cells $gate
        }
    }

    lassign [new_tie $prefix $tie_number] tie flop_net
    lappend cells $tie
    set neighbour [nearest_flop $x $y]
    if {$clock eq ""} { set clock [root_clock [[$neighbour findITerm CLK] getNet]] }
    set scan_enable [[$neighbour findITerm SE] getNet]
    for {set number 0} {$number < $flop_count} {incr number} {
        set flop [odb::dbInst_create $::block $flop_master ${prefix}_flop$number]
        [$flop findITerm D] connect $flop_net
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm QN] connect [odb::dbNet_create $::block ${prefix}_flop${number}_qn]
        lappend cells $flop
    }

    foreach inst $cells {
        if {[$inst getMaster] eq $::tie_master} { [[$inst findITerm L] getNet] setDoNotTouch 1 }
    }
    place_cluster $cells $x $y
    puts $report [format "%s %s %.2f %.2f %d cells, clock %s" $prefix $kind [expr {double($x) / $::dbu}] \
        [expr {double($y) / $::dbu}] [llength $cells] [$clock getName]]
    incr created [llength $cells]
    incr index
}
close $report
global_connect
puts "Spares: $index clusters, $created cells: [join [lmap kind {grid logic control reset} { format "%d %s" [llength [lsearch -all -index 2 $::sites $kind]] $kind }] {, }]"
