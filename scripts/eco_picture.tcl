set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} { read_lef $platform/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# The ECO's cells: ECO 1's by name, or those that a list names.
set eco_cells {}
if {[info exists ::env(CELLS)]} {
    set file [open $::env(CELLS)]
    set eco_cells [split [string trim [read $file]] "\n"]
    close $file
}
proc eco_cell {name} {
    expr {[llength $::eco_cells] ? $name in $::eco_cells : [string match eco_scan_* $name]}
}

# NETS OF THE ECO
# Only the macros, the ECO's cells and the nets that reach them stay in this
# session's copy of the layout, so that the change can be seen.
set kept {}
foreach inst [$block getInsts] {
    if {![eco_cell [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set kept [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    if {[$net getSigType] ne "SIGNAL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![eco_cell [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
puts "eco picture: [dict size $kept] nets"
save_image -resolution 0.2 $::env(PICTURE)
