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

# TOP AROUND ONE COPY
# The block is placed a whole number of reserved pitches (three M7 tracks)
# from the west edge, as every copy must be at the top, so its first M7
# track is one of the top's reserved tracks.
set pitch [$m7 getPitch]
set margin_x [expr {26 * 3 * $pitch}]
set margin_y [expr {5 * $dbu}]
set block_width [$master getWidth]
set block_height [$master getHeight]

set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip abstract_top]
$top setDieArea [odb::Rect 0 0 [expr {$block_width + 2 * $margin_x}] [expr {$block_height + 2 * $margin_y}]]
set die [$top getDieArea]

set inst [odb::dbInst_create $top $master slice]
$inst setLocation $margin_x $margin_y
$inst setPlacementStatus FIRM
set outline [$inst getBBox]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# BUS NETS
# The top's reserved tracks are every third M7 track from its own west
# edge. The first, a middle and the last of those over the block each get
# a net with one pin on the north edge and one on the south edge.
set half_width [expr {[$m7 getWidth] / 2}]
set over_block {}
set track_xs [[$top findTrackGrid $m7] getGridX]
for {set index 0} {$index < [llength $track_xs]} {incr index 3} {
    set x [lindex $track_xs $index]
    if {$x - $half_width >= [$outline xMin] && $x + $half_width <= [$outline xMax]} { lappend over_block $x }
}
if {[llength $over_block] < 3} { fail "only [llength $over_block] reserved tracks over the block" }
set bus_xs [list [lindex $over_block 0] [lindex $over_block [expr {[llength $over_block] / 2}]] [lindex $over_block end]]

set pin_depth [expr {4 * $pitch}]
foreach x $bus_xs {
    set net [odb::dbNet_create $top bus_[llength [$top getNets]]]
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
set faults {}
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
    puts [format "%s at x %.3f um: M7 from the south pin up to %.3f um, %d shapes off the track, %s" [$net getName] \
        [expr {double($x) / $dbu}] [expr {double($reach) / $dbu}] $stray \
        [expr {$ok ? "crosses" : "open"}]]
}

set nets [llength [$top getNets]]
puts [format "Block at %.3f %.3f um, %.3f by %.3f um, %d reserved tracks over it" \
    [expr {double([$outline xMin]) / $dbu}] [expr {double([$outline yMin]) / $dbu}] \
    [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}] [llength $over_block]]
if {$crossed != $nets} { lappend faults "$crossed of $nets bus wires cross the block" }
if {$violations != 0} { lappend faults "$violations violations in $work_dir/drc.rpt" }
if {[llength $faults]} { fail [join $faults ", "] }
puts "PASS abstract crossing: $nets bus wires cross the block on reserved M7 tracks"
