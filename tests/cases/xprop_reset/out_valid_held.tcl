# Bad input for the reset check: the flop behind out_valid takes its own
# output back, so no reset reaches it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [[$block findBTerm out_valid] getNet]

# Walk back through the port buffers to the flop.
while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set inst [$driver getInst]
    if {[$inst findITerm QN] ne "NULL"} break
    set net [[$inst findITerm A] getNet]
}
set data [$inst findITerm D]
$data disconnect
$data connect [[$inst findITerm QN] getNet]
puts "out_valid comes from [$inst getName], whose D now takes its QN"
write_db $::env(OUTPUT).odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT).v
