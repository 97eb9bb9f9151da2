# RESERVED M7 TRACKS
# Every third M7 track, counted from the die's west edge, belongs to the
# engine result buses that cross the block. An obstruction of exactly one
# minimum wire covers each of them, so the router keeps its own wires at
# legal spacing from the top's.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set track_xs [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set index 0} {$index < [llength $track_xs]} {incr index 3} {
    set x [lindex $track_xs $index]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "Reserved M7 tracks: $reserved of [llength $track_xs]"
