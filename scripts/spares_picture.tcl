set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [concat asap7_tech_1x_201209.lef [lmap vt {R L SL} { format asap7sc7p5t_28_%s_1x_220121a.lef $vt }] \
    fakeregfile_128x64.lef fakeram7_256x32.lef fakeram7_128x64.lef] {
    read_lef $lef_dir/$lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The supply grid, its pins and the M7 obstructions would hide the cells.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

# SPARE CLUSTERS
# Every spare cell is highlighted, and each cluster gets its number at its
# centre.
set dbu [expr {double([[$block getTech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    dict lappend centres $number [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
if {![info exists centres]} {
    puts "FAIL spares picture: no spare cell in $::env(DEF)"
    exit 1
}
select -type Inst -name {spare_c.*} -highlight 0
dict for {number points} $centres {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    gui::add_label [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $number
}
puts "spares picture: [dict size $centres] clusters"
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }] \
    -resolution 0.2 $::env(PICTURE)
