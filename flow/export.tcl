read_db $::env(DATABASE)
write_def $::env(PREFIX).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PREFIX).v

# The functional netlist leaves out the scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PREFIX)_functional.v
