# Bad input for the worst-path report: the registers of the Hadamard's last
# stage are renamed, so that the layout has no class to query for them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             asap7sc7p5t_28_SRAM_1x_220121a fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regsub {^u_hadamard\.g_stride16\\\[} $name {u_hadamard.g_last\\[} new_name]} {
        $inst rename $new_name
        incr renamed
    }
}
puts "renamed $renamed instances"
write_def $::env(OUTPUT)
