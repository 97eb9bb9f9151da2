# LIBRARIES OF ONE CORNER
# Each mode and corner is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One release of each group, as the flow and sign-off read them. The kit
# also holds a later SIMPLE RVT library at FF, whose delays would win.
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The parasitics go in ahead of the SDC, whose port budgets choose their
# reference register from the extracted clock arrivals.
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/views_$mode.sdc
set_propagated_clock [all_clocks]

# The model keeps the tree's insertion delay but not the source latency.
# Only the port clock gets a source latency of 0: on cfg_clk it would also
# cut the tree from core_clk to the cfg_clk gate out of that clock's arrival.
set_clock_latency -source 0 [get_clocks core_clk]

# TIMING MODEL
# The port budgets count from the clock at the register nearest the mean
# arrival. The model does not carry that register's early and late arrival,
# so the library comment gives them for each clock.
file mkdir $::env(VIEWS)
if {$::env(LIBERTY)} {
    set name gurkha_vqd_${mode}_$corner
    write_timing_model -library_name $name $::env(VIEWS)/$name.lib
    set arrivals {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set register [lindex [at_mean_arrival $clock] end]
        lappend arrivals [format "%s %.2f to %.2f ps" $clock [get_property $register arrival_min_rise] \
            [get_property $register arrival_max_rise]]
    }
    set comment "Port budgets count from the register clock arrival nearest the mean: [join $arrivals {, }]"
    set file [open $::env(VIEWS)/$name.lib]
    set text [read $file]
    close $file
    if {![regsub {comment : "";} $text "comment : \"$comment\";" text]} {
        utl::error FLW 907 "$name.lib has no empty library comment to take the clock arrivals"
    }
    set file [open $::env(VIEWS)/$name.lib w]
    puts -nonewline $file $text
    close $file
    puts "$name.lib: $comment"
}
if {$corner ne "SS"} { exit }
write_sdc -no_timestamp $::env(VIEWS)/gurkha_vqd_$mode.sdc
if {$mode ne "func"} { exit }

# NETLIST AND PARASITICS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/gurkha_vqd.v
file copy -force $::env(RESULTS)/6_final.spef $::env(VIEWS)/gurkha_vqd.spef

# LEF ABSTRACT
# The block's own M7 obstructions keep its wires off the reserved tracks.
# The abstract shows the opposite: those tracks open for the top's result
# buses and the rest of M7 blocked. Each opening is one top wire wide plus
# its spacing on both sides.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/gurkha_vqd.abstract.lef

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set track_xs [[$block findTrackGrid $m7] getGridX]
set half_opening [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set rects {}
set left [$die xMin]
for {set index 0} {$index < [llength $track_xs]} {incr index 3} {
    set x [lindex $track_xs $index]
    if {$x - $half_opening > $left} {
        lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double($x - $half_opening) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set left [expr {$x + $half_opening}]
}

# The last stretch ends with the block's last M7 track, not at the die's
# edge, so that a top wire on the next reserved track past the east edge
# keeps its spacing.
set right [expr {[lindex $track_xs end] + [$m7 getWidth] / 2}]
if {$right > $left} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# The blocked stretches between openings are two tracks wide, and as wide
# metal they would claim the wide spacing from the top's wire. The rule width
# gives them the width of the block's own M7 wires, which must all be of
# minimum width for that to hold.
set rule_width [expr {double([$m7 getWidth]) / $dbu}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wide 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && min([$shape getDX], [$shape getDY]) > [$m7 getWidth]} {
            incr wide
        }
    }
}
if {$wide > 0} {
    utl::error FLW 906 "$wide M7 wire shapes are wider than the rule width of the abstract"
}

set file [open $::env(VIEWS)/gurkha_vqd.abstract.lef]
set lines [split [read $file] \n]
close $file
set output {}
set in_obs 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer eq "M7"} {
            lappend output "    LAYER M7 DESIGNRULEWIDTH $rule_width ;"
            lappend output {*}$rects
        } else {
            lappend output $line
        }
        continue
    }
    if {$in_obs && $layer eq "M7" && [regexp {^\s*RECT} $line]} continue
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    lappend output $line
}
if {[lsearch -regexp $output {LAYER M7}] < 0} {
    utl::error FLW 904 "The abstract has no M7 obstruction to open the reserved tracks in"
}
set file [open $::env(VIEWS)/gurkha_vqd.lef w]
puts -nonewline $file [join $output \n]
close $file
file delete $::env(VIEWS)/gurkha_vqd.abstract.lef
puts "LEF abstract: [expr {[llength $rects]}] M7 obstructions leave [expr {([llength $track_xs] + 2) / 3}] reserved tracks open"
