# LIBRARIES OF ONE CORNER
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The parasitics go in ahead of the SDC, whose port budgets take their
# reference register from the extracted clock arrivals.
read_db $::env(LAYOUT)/6_final.odb
read_spef $::env(LAYOUT)/6_final.spef
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc plain {name} { string map {\\ ""} $name }

# ENABLE PINS
# Each pin's worst setup and hold path, and the worst from scan_en alone.
# A dash means that no timed path reaches the pin, as in shift, where the
# gated enables are constant.
proc slack_of {path} {
    if {$path eq ""} { return - }
    format %.1f [get_property $path slack]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [plain [$inst getName]] $inst] }
}
set lines {}
foreach macro [lsort -index 0 $macros] {
    lassign $macro macro_name inst
    foreach name {ce_in wen_in ren_in} {
        if {[$inst findITerm $name] eq "NULL"} continue
        set pin [get_pins $macro_name/$name]
        set setup [find_timing_paths -to $pin -path_delay max]
        set hold [find_timing_paths -to $pin -path_delay min]
        set start [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup startpoint]]}]
        lappend lines [list $macro_name/$name [slack_of $setup] [slack_of $hold] \
            [slack_of [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]] \
            [slack_of [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min]] $start]
    }
}
if {[llength $lines] != 14} {
    utl::error FLW 940 "[llength $lines] macro enable pins found, not 14"
}

# TABLE
# With a baseline from the same mode and corner, each figure stands beside
# the base's.
set baseline {}
if {[info exists ::env(BASELINE)]} {
    set file [open $::env(BASELINE)]
    foreach line [split [string trim [read $file]] \n] { dict set baseline [lindex $line 0] [lrange $line 1 end] }
    close $file
}
set file [open $::env(OUTPUT) w]
foreach line $lines { puts $file $line }
close $file

puts ""
puts "slack at the macro enable pins, mode $mode, corner $corner, ps ($::env(LAYOUT))"
if {[dict size $baseline]} {
    puts [format "%-52s %8s %8s %8s %8s %8s %8s  %s" pin setup base hold base se_setup se_hold "worst setup start"]
} else {
    puts [format "%-52s %8s %8s %8s %8s  %s" pin setup hold se_setup se_hold "worst setup start"]
}
foreach line $lines {
    lassign $line pin setup hold se_setup se_hold start
    if {[dict size $baseline]} {
        if {![dict exists $baseline $pin]} { utl::error FLW 941 "$pin is missing from $::env(BASELINE)" }
        lassign [dict get $baseline $pin] base_setup base_hold
        puts [format "%-52s %8s %8s %8s %8s %8s %8s  %s" $pin $setup $base_setup $hold $base_hold $se_setup $se_hold $start]
    } else {
        puts [format "%-52s %8s %8s %8s %8s  %s" $pin $setup $hold $se_setup $se_hold $start]
    }
}

# WHOLE DESIGN
# The tapped scan_en nets reach other pins too, so the block's worst slack
# and its slew, load and fanout violators are printed beside the pins.
proc worst {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { utl::error FLW 942 "No worst $side slack in: $text" }
    return $slack
}
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violators [llength [regexp -all -inline -line {\(VIOLATED\)} $violations]]
puts "design worst setup [worst max], worst hold [worst min], slew, load and fanout violators $violators"
