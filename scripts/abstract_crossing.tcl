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
# The copies abut at the block's own width, the placement pitch in the chip.
# The west copy is placed a whole number of reserved pitches (three M7
# tracks) from the top's west edge, so its first M7 track is reserved.
set pitch [$m7 getPitch]
set reserved_pitch [expr {3 * $pitch}]
set margin_x [expr {26 * $reserved_pitch}]
set margin_y [expr {5 * $dbu}]
set block_width [$master getWidth]
set block_height [$master getHeight]

set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip abstract_top]
$top setDieArea [odb::Rect 0 0 [expr {2 * $block_width + 2 * $margin_x}] [expr {$block_height + 2 * $margin_y}]]
set die [$top getDieArea]

set copies {slice_0 slice_1}
set x $margin_x
foreach name $copies {
    set inst [odb::dbInst_create $top $master $name]
    $inst setLocation $x $margin_y
    $inst setPlacementStatus FIRM
    set outline($name) [$inst getBBox]
    incr x $block_width
}

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ONE RESERVED GRID
# The top's reserved tracks are every third M7 track from its west edge.
# The block lays its own tracks by the same rule from its own west edge, so
# over each copy the top's reserved tracks must be exactly the block's.
set faults {}
set half_width [expr {[$m7 getWidth] / 2}]
set track_xs [[$top findTrackGrid $m7] getGridX]
set track_offset [expr {[lindex $track_xs 0] - [$die xMin]}]
foreach name $copies {
    set box $outline($name)
    set reserved($name) {}
    for {set index 0} {$index < [llength $track_xs]} {incr index 3} {
        set x [lindex $track_xs $index]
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
set seam_west [lindex $own(slice_0) end]
set seam_east [lindex $own(slice_1) 0]
if {$seam_east - $seam_west != $reserved_pitch} {
    lappend faults [format "the copies' own reserved tracks are %.3f um apart at the seam" [expr {double($seam_east - $seam_west) / $dbu}]]
}

# BUS NETS
# The first, the middle and the last reserved track over each copy get a
# net with one pin on the north edge and one on the south edge. The last
# of the west copy and the first of the east copy lie next to the seam.
set pin_depth [expr {4 * $pitch}]
foreach name $copies {
    set xs $reserved($name)
    foreach x [list [lindex $xs 0] [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs end]] {
        set net [odb::dbNet_create $top bus_[llength [$top getNets]]]
        set copy_of($x) $name
        foreach {side io y_min y_max} [list north INPUT [expr {[$die yMax] - $pin_depth}] [$die yMax] \
                                            south OUTPUT [$die yMin] [expr {[$die yMin] + $pin_depth}]] {
            set bterm [odb::dbBTerm_create $net [$net getName]_$side]
            $bterm setIoType $io
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] $y_min [expr {$x + $half_width}] $y_max
            $bpin setPlacementStatus FIRM
        }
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
# gap from the south pin to the north pin, and so over the block's full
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
    puts [format "%s over %s at x %.3f um: M7 from the south pin up to %.3f um, %d shapes off the track, %s" [$net getName] \
        $copy_of($x) [expr {double($x) / $dbu}] [expr {double($reach) / $dbu}] $stray \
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
puts [format "Seam at %.3f um: own reserved tracks at %.3f and %.3f um, %.3f um apart" \
    [expr {double([$outline(slice_1) xMin]) / $dbu}] [expr {double($seam_west) / $dbu}] \
    [expr {double($seam_east) / $dbu}] [expr {double($seam_east - $seam_west) / $dbu}]]
if {$crossed != $nets} { lappend faults "$crossed of $nets bus wires cross the two copies" }
if {$violations != 0} { lappend faults "$violations violations in $work_dir/drc.rpt" }
if {[llength $faults]} { fail [join $faults ", "] }
puts "PASS abstract crossing: $nets bus wires cross two abutted copies on reserved M7 tracks"
