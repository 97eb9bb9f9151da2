# Bad input for the spare check on a part that uses spares: the first
# wired spare gate by name gets its first input back on its cluster's tie.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set wired {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_(.*)\d$} [$inst getName] -> cluster function] || $function in {flop tie}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend wired [list [$inst getName] $cluster] }
    }
}
if {![llength $wired]} {
    puts "FAIL no spare gate drives a net"
    exit 1
}
lassign [lindex [lsort -index 0 $wired] 0] name cluster
set gate [$block findInst $name]
$gate setDoNotTouch 0
set tie [[[$block findInst ${cluster}_tie0] findITerm L] getNet]

foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    puts "$name/[[$iterm getMTerm] getName] is back on ${cluster}_tie0"
    break
}
write_db $::env(OUTPUT).odb
