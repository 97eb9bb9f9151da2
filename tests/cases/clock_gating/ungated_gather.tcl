# Bad input for the clock gating check: every flop of the gather is moved
# from its gated clock onto core_clk itself.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core_clk [$block findNet core_clk]

foreach inst [$block getInsts] {
    if {![string match "u_gather.*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match "ICG*" [$master getName]]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $core_clk
}
write_db $::env(OUTPUT).odb
