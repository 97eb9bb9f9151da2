set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} { read_lef $platform/$macro.lef }
read_def $::env(DEF)

# The supply grid, its pins and the M7 obstructions would hide the cells, so they
# leave this session's copy of the layout.
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
save_image -resolution 0.25 $::env(PICTURE)
