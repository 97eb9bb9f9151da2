# CORE SIZE
# The core is sized from the synthesized netlist as it will stand after the
# scan swap, since every flop grows into its SDFH twin before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_} twin]} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flops
    }
}

# FROZEN OUTLINE
# Fixed at RTL freeze from the scan-mapped area of that netlist at 48% and
# 1.2:1. The die is 931 periods of the reserved M7 tracks (3 x 0.064 um)
# wide, so the top's reserved grid runs on in phase past the east edge. The
# extra 0.066 um goes to the east margin.
set row_height 0.270
set margin [expr {4 * $row_height}]
set core_width 176.526
set core_height 147.150
set die_width 178.752
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.1f um2, scan swap of %d flops %+.1f um2, macros %.1f um2" \
    $cell_area $flops $scan_area $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2) at %.1f%%, die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - 0.48) > 0.005} {
    utl::warn FLW 905 [format "The netlist fills %.1f%% of the frozen core, not 48%%" [expr {100 * $utilization}]]
}
