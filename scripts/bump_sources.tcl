read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
}

# BUMPS
# Bumps stand on a 50 um grid from 25 um off the die's lower-left corner,
# VDD and VSS in a checkerboard. Each feeds the M9 straps of its net under
# its 16 um pad, at points 2 um apart along each strap.
set pitch 50.0
set pad 16.0
set points [dict create VDD {} VSS {}]
for {set column 0} {25.0 + $column * $pitch < $die_width} {incr column} {
    for {set row 0} {25.0 + $row * $pitch < $die_height} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {25.0 + $column * $pitch}]
        set y [expr {25.0 + $row * $pitch}]
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x bottom top
            if {abs($strap_x - $x) > $pad / 2} continue
            for {set along [expr {$y - $pad / 2 + 1}]} {$along <= $y + $pad / 2 - 1} {set along [expr {$along + 2}]} {
                if {$along >= $bottom && $along <= $top} {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $along]
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
