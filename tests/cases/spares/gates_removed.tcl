# Bad input for the spare cell check: the 18 gates of the first cluster
# are removed, which leaves its ties and flops, so the scan chains stay whole.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c00_(.*)\d$} [$inst getName] -> function] || $function in {flop tie}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} {
    puts "FAIL no gate of cluster spare_c00 was found"
    exit 1
}
puts "removed $removed gates of spare_c00"
write_db $::env(OUTPUT).odb
