foreach lib $::env(LIBERTY) { read_liberty $lib }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(VCD)

# ANNOTATION
# At least 95% of the pins must take their activity from the dump, or the
# figure rests on the timer's default activity.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    puts "FAIL power: the activity annotation report could not be read"
    puts $annotation
    exit 1
}
set annotated [expr {100.0 * $from_vcd / ($from_vcd + $missing)}]

# DESIGN POWER
report_power
set power [sta::design_power [sta::cmd_corner]]
set total_mw [expr {1e3 * [lindex $power 3]}]
set macro_mw [expr {1e3 * [lindex $power 19]}]

# POWER BY UNIT
# Synthesis leaves most combinational cells without a hierarchical name, and
# the layout adds its buffers at the top, so those are grouped by kind.
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set group [lindex [split $name .] 0]
    if {![string match "u_*" $group]} {
        switch -glob -- $name {
            clkbuf*            { set group "clock tree" }
            hold*              { set group "hold buffers" }
            spare_c*_flop*     { set group "spare flops" }
            spare_c*           { set group "spare gates" }
            _*                 { set group "unnamed logic" }
            default            { set group "other buffers" }
        }
    }
    set kind [expr {[string match "fake*" [get_property $inst ref_name]] ? "macro" : "cells"}]
    set key "$group,$kind"
    if {![info exists group_power($key)]} { set group_power($key) 0 }
    set group_power($key) [expr {$group_power($key) + 1e3 * [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]}]
}
puts [format "%-14s %9s %9s" group "cells mW" "macro mW"]
foreach group [lsort -unique [lmap key [array names group_power] { lindex [split $key ,] 0 }]] {
    set cells [expr {[info exists group_power($group,cells)] ? $group_power($group,cells) : 0}]
    set macro [expr {[info exists group_power($group,macro)] ? $group_power($group,macro) : 0}]
    puts [format "%-14s %9.3f %9.3f" $group $cells $macro]
}

set ok [expr {$annotated >= 95.0 && $total_mw > 0}]
puts [format "%s power: total_mw %.3f macro_mw %.3f cells_mw %.3f annotated_pct %.1f" [expr {$ok ? "PASS" : "FAIL"}] \
    $total_mw $macro_mw [expr {$total_mw - $macro_mw}] $annotated]
exit [expr {$ok ? 0 : 1}]
