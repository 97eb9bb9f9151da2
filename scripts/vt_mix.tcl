read_db $::env(DATABASE)
set block [ord::get_db_block]
set max_slvt 32.0

# CELLS BY THRESHOLD
# Taps, fill and decaps are physical only and are left out, as are macros.
set count(L) 0
set count(R) 0
set count(SL) 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [string match "DECAP*" $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr count($vt)
    } else {
        lappend unknown "[$inst getName] ($name)"
    }
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
foreach vt {L R SL} {
    puts [format "%-3s %7d cells %6.2f%%" $vt $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0}]]
}
foreach cell [lrange $unknown 0 9] { puts "FAIL no threshold in the master of $cell" }
if {$total == 0} {
    puts "FAIL vt mix: no standard cells found in $::env(DATABASE)"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
set ok [expr {$share <= $max_slvt && ![llength $unknown]}]
puts [format "%s vt mix: SLVT %.2f%% of %d cells (at most %.0f%%), LVT %.2f%%, RVT %.2f%%" [expr {$ok ? "PASS" : "FAIL"}] \
    $share $total $max_slvt [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}]]
exit [expr {$ok ? 0 : 1}]
