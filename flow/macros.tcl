set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

# Macros are found by master, in name order.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Every macro has its pins on its west edge (M4). R0 faces them west and MY
# faces them east; none is turned by 90 degrees.
set halo 5.0
set channel 12.0

# Macros stand on multiples of 0.048 um in y, which puts their M4 pins on
# tracks. Those at the north edge round down and those at the south edge
# round up, so that they stay in the core.
set track_step 0.048
set south_y [expr {ceil($y0 / $track_step - 1e-6) * $track_step}]

# FIFO
# The two FIFO macros stand at the middle of the west edge, mirrored so their
# pins face the input register and the dispatch logic to the east.
lassign [size_of fakeregfile_128x64] fifo_width fifo_height
set fifos [macros_of fakeregfile_128x64]
set fifo_top [expr {$y0 + $core_height / 2 + $halo + $fifo_height}]
set fifo_bottom [expr {$y0 + $core_height / 2 - $halo - $fifo_height}]
place_macro -macro_name [lindex $fifos 0] -location [list $x0 [expr {$fifo_top - $fifo_height}]] -orientation MY
place_macro -macro_name [lindex $fifos 1] -location [list $x0 $fifo_bottom] -orientation MY

# CODEBOOK BANKS
# The first four banks are the first stage (north band), the other four the
# residual (south band). In each band the banks form two mirrored pairs whose
# pin edges face a shared channel for the queue heads, address registers and
# return muxes. The backs of the two pairs face each other across their halos.
# The bands start one channel east of the FIFOs, whose pins face that way.
lassign [size_of fakeram7_256x32] bank_width bank_height
set banks [macros_of fakeram7_256x32]
set band_x [expr {$x0 + $fifo_width + 2 * $halo + $channel}]
set pair_pitch [expr {2 * $bank_width + $channel + 4 * $halo}]
set offsets [list 0 [expr {$bank_width + $channel + 2 * $halo}]]
set orients {MY R0}
foreach {band y} [list 0 [expr {floor(($y1 - $bank_height) / $track_step) * $track_step}] 1 $south_y] {
    for {set index 0} {$index < 4} {incr index} {
        set pair [expr {$index / 2}]
        set side [expr {$index % 2}]
        set x [expr {$band_x + $pair * $pair_pitch + [lindex $offsets $side]}]
        place_macro -macro_name [lindex $banks [expr {4 * $band + $index}]] -location [list $x $y] \
            -orientation [lindex $orients $side]
    }
}
set bands_east [expr {$band_x + 2 * $pair_pitch - 2 * $halo}]

# SIGN MEMORIES
# The sign memories stand at the north and south edges in the east third, with
# a logic channel to the west for the sign read and the column sign flip.
lassign [size_of fakeram7_128x64] sign_width sign_height
set signs [macros_of fakeram7_128x64]
set sign_x [expr {max($bands_east + 2 * $halo + $channel, $x0 + 2 * $core_width / 3)}]
place_macro -macro_name [lindex $signs 0] -location [list $sign_x [expr {floor(($y1 - $sign_height) / $track_step) * $track_step}]] -orientation R0
place_macro -macro_name [lindex $signs 1] -location [list $sign_x $south_y] -orientation R0

# SOFT BLOCKAGES
# A gap between the backs of two macros, beyond their halos, carries no
# planned logic. A soft blockage keeps the placer out of it and still lets
# repair put buffers there.
proc pin_edge {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
set halo_dbu [expr {round($halo * $dbu)}]
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend placed_macros $inst }
}
set blockages 0
foreach left $placed_macros {
    foreach right $placed_macros {
        set a [$left getBBox]
        set b [$right getBBox]
        if {[$a xMax] > [$b xMin] || [$a yMax] <= [$b yMin] || [$a yMin] >= [$b yMax]} continue
        if {[pin_edge $left] eq "east" || [pin_edge $right] eq "west"} continue
        set gap_x1 [expr {[$a xMax] + $halo_dbu}]
        set gap_x2 [expr {[$b xMin] - $halo_dbu}]
        if {$gap_x2 <= $gap_x1} continue
        set blockage [odb::dbBlockage_create $block $gap_x1 [expr {max([$a yMin], [$b yMin])}] \
            $gap_x2 [expr {min([$a yMax], [$b yMax])}]]
        $blockage setSoft
        incr blockages
    }
}
puts "Soft blockages between macro backs: $blockages"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Macro %-40s %-20s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
