# SPARES, THEN SCAN CHAINS
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The spare flops are held from the placement stage's repairs, which would
# otherwise size a flop on its shift path, and freed again ahead of the
# tree builder, which must connect their clock pins (flow/pre_cts_spare.tcl).
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "Spare flops held from the placement repairs: $held"
