read_db $::env(DATABASE)
set block [ord::get_db_block]
set max_slvt 32.0

# CELLS BY THRESHOLD
# The share is taken over logic cells. Taps, fill and decaps are physical
# only and are left out by their LEF class and by name, because the kit's
# decaps are of class CORE SPACER like the fill. Macros are left out too.
set count(L) 0
set count(R) 0
set count(SL) 0
foreach kind {tap fill decap macro} { set left_out($kind) 0 }
set unknown {}
set slvt_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        incr left_out(macro)
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match "TAPCELL*" $name]} {
        incr left_out(tap)
        continue
    }
    if {[string match "DECAP*" $name]} {
        incr left_out(decap)
        continue
    }
    if {$type eq "CORE_SPACER" || [string match "FILLER*" $name]} {
        incr left_out(fill)
        continue
    }
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> function vt]} {
        incr count($vt)
        if {$vt eq "SL"} { dict incr slvt_cells $function }
    } else {
        lappend unknown "[$inst getName] ($name)"
    }
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
foreach vt {L R SL} {
    puts [format "%-3s %7d cells %6.2f%%" $vt $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0}]]
}
# SLVT BY CELL
set ranked [lsort -stride 2 -index 1 -integer -decreasing $slvt_cells]
puts "SLVT by cell: [join [lmap {function cells} [lrange $ranked 0 19] { set x "$function $cells" }] {, }]"
puts [format "left out: %d taps, %d fill, %d decaps, %d macros" $left_out(tap) $left_out(fill) $left_out(decap) $left_out(macro)]
foreach cell [lrange $unknown 0 9] { puts "FAIL no threshold in the master of $cell" }
if {$total == 0} {
    puts "FAIL vt mix: no logic cells found in $::env(DATABASE)"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
set ok [expr {$share <= $max_slvt && ![llength $unknown]}]
puts [format "%s vt mix: SLVT %.2f%% of %d logic cells (taps, fill and decaps left out; at most %.0f%%), LVT %.2f%%, RVT %.2f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $total $max_slvt [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}]]
exit [expr {$ok ? 0 : 1}]
