# CLOCK TREE OF THE SPARE LAYOUTS
# The spare flops, held from the placement repairs, are free again, so that
# the tree builder can connect their clock pins; then the part's own hook.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_flop* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
    }
}
puts "Spare flops freed for the tree builder: $freed"
source [file join [file dirname [info script]] pre_cts_gates.tcl]
