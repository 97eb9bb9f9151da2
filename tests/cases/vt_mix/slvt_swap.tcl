# Bad input for the Vt check: every RVT cell that may be changed is swapped
# for its SLVT twin.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
write_db $::env(OUTPUT).odb
