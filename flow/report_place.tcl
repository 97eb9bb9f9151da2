# PLACED TIMING BY UNIT
# The worst setup end at the slow corner and hold end at the fast corner of
# each unit, with the worst path of each, by placement estimates.
set report_file $::env(REPORTS_DIR)/3_place_units.rpt
set report [open $report_file w]
foreach {delay scene} {max slow min fast} {
    set worst [dict create]
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 100] {
        set pin [get_full_name [$path_end pin]]
        set unit [lindex [split $pin ./] 0]
        if {[get_ports -quiet $pin] ne ""} { set unit ports }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $pin]
        }
        if {$slack < 0} { dict incr failing $unit }
    }
    puts $report "[expr {$delay eq "max" ? "Setup" : "Hold"}] at $scene, worst end of each unit within 100 ps (ps):"
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] slack pin
        set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
        puts $report [format "  %-12s %8.1f  %6d failing  %s" $unit $slack $count $pin]
    }
    puts $report ""
    close $report
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] slack pin
        if {$slack < 0} {
            report_checks -path_delay $delay -scenes $scene -to $pin -fields {fanout cap slew} -digits 1 >> $report_file
        }
    }
    set report [open $report_file a]
}
close $report
puts [exec cat $report_file | head -40]
