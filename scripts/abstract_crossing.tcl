proc fail {message} {
    puts "FAIL abstract crossing: $message"
    exit 1
}

# LIBRARIES
set abstract $::env(ABSTRACT)
set work_dir $::env(WORK_DIR)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [list $tech_lef $abstract] {
    if {![file readable $lef]} { fail "cannot read $lef" }
}
read_lef $tech_lef
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set master [$db findMaster gurkha_vqd]
if {$master eq "NULL"} { fail "no gurkha_vqd macro in $abstract" }

# TOP AROUND TWO COPIES
# Each slice has its engine against its east edge, so copies share a column
# and the buses cross them north to south. The column stands a whole number
# of reserved pitches (three M7 tracks) from the top's west edge, so the
# block's first M7 track is a reserved one.
set pitch [$m7 getPitch]
set reserved_pitch [expr {3 * $pitch}]
set margin_x [expr {26 * $reserved_pitch}]
set margin_y [expr {5 * $dbu}]
set block_width [$master getWidth]
set block_height [$master getHeight]

set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip abstract_top]
$top setDieArea [odb::Rect 0 0 [expr {$block_width + 2 * $margin_x}] [expr {2 * $block_height + 2 * $margin_y}]]
set die [$top getDieArea]

set copies {slice_0 slice_1}
set y $margin_y
foreach name $copies {
    set inst [odb::dbInst_create $top $master $name]
    $inst setLocation $margin_x $y
    $inst setPlacementStatus FIRM
    set outline($name) [$inst getBBox]
    incr y $block_height
}

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ONE RESERVED GRID
# The top's reserved tracks are every third M7 track from its west edge.
# The block lays its own tracks by the same rule from its own west edge, so
# over each copy the top's reserved tracks must be exactly the block's. The
# block is a whole number of reserved pitches wide, so the grid runs on in
# the same phase over the engine east of it.
set faults {}
set half_width [expr {[$m7 getWidth] / 2}]
set track_xs [[$top findTrackGrid $m7] getGridX]
set track_offset [expr {[lindex $track_xs 0] - [$die xMin]}]
if {$block_width % $reserved_pitch != 0} {
    lappend faults [format "the abstract is %.3f um wide, not a whole number of reserved pitches of %.3f um" \
        [expr {double($block_width) / $dbu}] [expr {double($reserved_pitch) / $dbu}]]
}
set all_reserved {}
for {set index 0} {$index < [llength $track_xs]} {incr index 3} { lappend all_reserved [lindex $track_xs $index] }
foreach name $copies {
    set box $outline($name)
    set reserved($name) {}
    foreach x $all_reserved {
        if {$x - $half_width >= [$box xMin] && $x + $half_width <= [$box xMax]} { lappend reserved($name) $x }
    }
    set own($name) {}
    for {set x [expr {[$box xMin] + $track_offset}]} {$x + $half_width <= [$box xMax]} {incr x $reserved_pitch} {
        lappend own($name) $x
    }
    if {[llength $reserved($name)] < 3} { fail "only [llength $reserved($name)] reserved tracks over $name" }
    if {$reserved($name) ne $own($name)} {
        lappend faults [format "reserved tracks over %s start at %.3f um, its own at %.3f um" $name \
            [expr {double([lindex $reserved($name) 0]) / $dbu}] [expr {double([lindex $own($name) 0]) / $dbu}]]
    }
}
set box $outline(slice_0)
set west_x [lindex $all_reserved [expr {[lsearch $all_reserved [lindex $reserved(slice_0) 0]] - 1}]]
set east_x [lindex $all_reserved [expr {[lsearch $all_reserved [lindex $reserved(slice_0) end]] + 1}]]

# BUS NETS
# The first, the middle and the last reserved track over the column get a
# net with one pin on the north edge and one on the south edge, and so do
# the nearest reserved tracks west and east of it, which pass beside the
# block's edges.
set pin_depth [expr {4 * $pitch}]
set xs $reserved(slice_0)
set bus_xs [list $west_x [lindex $xs 0] [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs end] $east_x]
foreach x $bus_xs where {west over over over east} {
    set net [odb::dbNet_create $top bus_[llength [$top getNets]]]
    set place_of($x) "$where of the column"
    foreach {side io y_min y_max} [list north INPUT [expr {[$die yMax] - $pin_depth}] [$die yMax] \
                                        south OUTPUT [$die yMin] [expr {[$die yMin] + $pin_depth}]] {
        set bterm [odb::dbBTerm_create $net [$net getName]_$side]
        $bterm setIoType $io
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] $y_min [expr {$x + $half_width}] $y_max
        $bpin setPlacementStatus FIRM
    }
}

# ROUTING ON M7
# The global router needs a layer in each direction, so M8 is allowed but
# given no capacity. A failed global route is a fault, and it is run again
# with congestion allowed so that the detailed router still reports on the
# wires.
file mkdir $work_dir
set_routing_layers -signal M7-M8
set_global_routing_layer_adjustment M8 1.0
if {[catch {global_route} message]} {
    lappend faults "global route stopped with $message"
    global_route -allow_congestion
}
if {[catch {detailed_route -bottom_routing_layer M7 -top_routing_layer M7 -output_drc $work_dir/drc.rpt -verbose 0} message]} {
    fail "detailed route stopped with $message"
}
set violations [detailed_route_num_drvs]
write_db $work_dir/abstract_top.odb

# CROSSINGS
# A net passes when its wire is straight M7 on its own track, without a
# gap from the south pin to the north pin, and so over both copies' full
# height.
set crossed 0
set shape [odb::dbShape]
foreach net [$top getNets] {
    set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set spans {}
    set stray 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7" || [$shape xMin] + $half_width != $x} {
                incr stray
            } else {
                lappend spans [list [$shape yMin] [$shape yMax]]
            }
        }
    }
    set reach [expr {[$die yMin] + $pin_depth}]
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $reach} break
        set reach [expr {max($reach, [lindex $span 1])}]
    }
    set ok [expr {$wire ne "NULL" && $stray == 0 && $reach >= [$die yMax] - $pin_depth}]
    incr crossed $ok
    puts [format "%s %s at x %.3f um: M7 from the south pin up to %.3f um, %d shapes off the track, %s" [$net getName] \
        $place_of($x) [expr {double($x) / $dbu}] [expr {double($reach) / $dbu}] $stray \
        [expr {$ok ? "crosses" : "open"}]]
}

set nets [llength [$top getNets]]
foreach name $copies {
    set box $outline($name)
    puts [format "Block %s at %.3f %.3f um, %.3f by %.3f um, %d reserved tracks over it from %.3f um" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}] \
        [llength $reserved($name)] [expr {double([lindex $reserved($name) 0]) / $dbu}]]
}
if {$crossed != $nets} { lappend faults "$crossed of $nets bus wires cross" }
if {$violations != 0} { lappend faults "$violations violations in $work_dir/drc.rpt" }
if {[llength $faults]} { fail [join $faults ", "] }
puts "PASS abstract crossing: $nets bus wires cross a column of two copies on reserved M7 tracks and beside it"
