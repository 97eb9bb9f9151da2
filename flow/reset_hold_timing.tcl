# LIBRARIES OF ONE CORNER
set corner $::env(CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]

# DESIGN
# Before routing the wires are estimated from the placed pins; after it the
# final report's extraction is read.
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# NEW PATHS
# Every path that the change adds runs through one of its new nets. Setup
# is read at SS and hold at FF, each in its own session.
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set file [open $::env(NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file
set output [open $::env(OUTPUT) w]
puts $output "net\tslack_ps\tstartpoint\tendpoint"
set worst 1e9
foreach name $nets {
    # The timer returns the worst path of each clock group; the worst of
    # them is the net's.
    set path ""
    set slack 1e9
    foreach candidate [find_timing_paths -through [get_nets $name] -path_delay $delay] {
        if {[get_property $candidate slack] < $slack} {
            set path $candidate
            set slack [get_property $candidate slack]
        }
    }
    if {$path eq ""} {
        utl::error FLW 960 "No timed path through $name"
    }
    set worst [expr {min($worst, $slack)}]
    puts $output [format "%s\t%.1f\t%s\t%s" $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $output
puts [format "reset hold timing: %s %s at %s ps, %s, worst %.1f ps over %d nets" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] $::env(CORE_PERIOD_PS) $parasitics $worst [llength $nets]]
