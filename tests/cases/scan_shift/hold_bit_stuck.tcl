# Bad input for the scan hold case: the first flop of the hold flops map
# (core_hold[0]) has its D back on its cluster's tie, so the core count
# sticks and the core domain stays in reset after a shift.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set file [open $::env(FLOPS)]
set name [lindex [split [string trim [read $file]] \n] 0 0]
close $file
set flop [$block findInst $name]
if {$flop eq "NULL" || ![regexp {^(spare_c\d+)_flop\d$} $name -> cluster]} {
    puts "FAIL no hold flop $name in the database"
    exit 1
}
$flop setDoNotTouch 0
set data [$flop findITerm D]
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect [[[$block findInst ${cluster}_tie0] findITerm L] getNet]
puts "$name/D is back on ${cluster}_tie0"
write_db $::env(OUTPUT).odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT).v
