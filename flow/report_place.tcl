# SETUP REPAIR
# Setup is repaired once the scan chains are in, so that the placed timing
# shows what the RTL leaves. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
estimate_parasitics -placement

# PLACED TIMING BY UNIT
# The worst setup end at the slow corner and hold end at the fast corner of
# each unit, with the worst path of each, by placement estimates.
set report_file $::env(REPORTS_DIR)/3_place_units.rpt
set report [open $report_file w]
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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

# VT MIX AND AREA
set counts [dict create SLVT 0 LVT 0 RVT 0]
set area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -regexp -- [$master getName] {
        {_SL$} { dict incr counts SLVT }
        {_L$}  { dict incr counts LVT }
        {_R$}  { dict incr counts RVT }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $report_file a]
puts $report [format "Cells %d, area %.1f um2: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $total $area \
    [expr {100.0 * [dict get $counts SLVT] / $total}] [expr {100.0 * [dict get $counts LVT] / $total}] \
    [expr {100.0 * [dict get $counts RVT] / $total}]]
close $report
# SUPPLY
# Every placed cell must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

puts [exec head -30 $report_file]
puts [exec tail -1 $report_file]
