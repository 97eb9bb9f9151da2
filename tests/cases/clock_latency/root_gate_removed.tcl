# Bad input for the clock latency report: the memory test unit's root gate
# is removed, so only eight of the nine root gates are left.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set gate [$block findInst {u_clkrst.g_root\[8\].u_root_icg.u_gate}]
if {$gate eq "NULL"} {
    puts "FAIL the root gate u_clkrst.g_root\[8\].u_root_icg.u_gate was not found"
    exit 1
}
odb::dbInst_destroy $gate
write_db $::env(OUTPUT).odb
