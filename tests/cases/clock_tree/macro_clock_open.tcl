# Bad input for the clock tree report: the clock pin of the first sign
# memory is taken off its net, so the macro gets no clock.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set macro [$block findInst u_signflip.u_sign0.u_macro]
if {$macro eq "NULL"} {
    puts "FAIL the sign memory u_signflip.u_sign0.u_macro was not found"
    exit 1
}
[$macro findITerm clk] disconnect
write_db $::env(OUTPUT).odb
