# VIA STACKS ON FREE M7 TRACKS
# The grid joins each M6 strap to the M8 strap above it with one via array
# along the whole overlap, whose M7 metal would cross the reserved tracks.
# Each array is replaced by short stacks of four cuts on free M7 tracks.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set track_xs [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set stack_step 30
set cut_offsets {-117 -39 39 117}
set stacks 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set overlaps {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match "via6_7_*" [[$box getBlockVia] getName]]} {
                lappend overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [regexp {^via[67]_[78]_} [[$box getBlockVia] getName]]} {
                odb::dbSBox_destroy $box
            }
        }
        foreach overlap $overlaps {
            lassign $overlap x_min y_min x_max y_max
            set y_mid [expr {($y_min + $y_max) / 2}]
            for {set index 1} {$index < [llength $track_xs]} {incr index $stack_step} {
                set x [lindex $track_xs $index]
                if {$x - 27 < $x_min || $x + 27 > $x_max} continue
                odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $y_min [expr {$x + $half_width}] $y_max STRIPE
                foreach offset $cut_offsets {
                    odb::dbSBox_create $swire $via67 $x [expr {$y_mid + $offset}] STRIPE
                    odb::dbSBox_create $swire $via78 $x [expr {$y_mid + $offset}] STRIPE
                }
                incr stacks
            }
        }
    }
}
puts "Power grid: $stacks via stacks from M6 to M8 on free M7 tracks"

source [file dirname [info script]]/reserve_m7.tcl

check_power_grid -net VDD
check_power_grid -net VSS
