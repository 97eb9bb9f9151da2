# Bad input for the scan shift: one flop in the middle of a chain has its
# scan enable tied low, so it takes its D pin while the chain shifts.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set flop [$block findInst {u_gather.bank_wait$_DFF_P_}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $block case_scan_en_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
write_db $::env(OUTPUT).odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT).v
