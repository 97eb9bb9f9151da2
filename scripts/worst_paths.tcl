# LIBRARIES OF ONE CORNER
set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
        if {![string match "*FAKE*" $lib]} { read_liberty $lib }
    }
}
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# The final DEF is read rather than the router's database, which this
# program can't open. It is the layout that sign-off timed.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# PIN QUERIES
# Each class is found by instance name. A pattern that matches nothing is
# a fault of the class list or of the layout, never an empty row.
set missing {}

proc cell_pins {class pattern filter} {
    set cells [get_cells -quiet -regexp $pattern]
    set pins [expr {[llength $cells] ? [get_pins -quiet -of_objects $cells -filter $filter] : {}}]
    if {![llength $pins]} { lappend ::missing "$class: no pins ($filter) on cells matching $pattern" }
    return $pins
}

proc register_inputs {class pattern} { cell_pins $class $pattern "lib_pin_name == D" }
proc gate_enables {class pattern} { cell_pins $class $pattern "lib_pin_name == ENA" }
proc macro_outputs {class pattern} { cell_pins $class $pattern "direction == output" }

# PORT GROUPS BY EDGE
# Edges come from the pin shapes of the layout. A port on the north edge or
# inside the die would belong to no group, so it stops the run.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach edge {west east south} { set edge_ports($edge) {} }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        lappend edge_ports(west) [$bterm getName]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend edge_ports(east) [$bterm getName]
    } elseif {[$box yMin] == [$die yMin]} {
        lappend edge_ports(south) [$bterm getName]
    } else {
        lappend missing "ports: [$bterm getName] is not on the west, east or south edge"
    }
}

proc port_group {class edge include exclude} {
    set names {}
    foreach name $::edge_ports($edge) {
        if {[regexp $include $name] && ![regexp $exclude $name]} { lappend names $name }
    }
    if {![llength $names]} { lappend ::missing "$class: no port matching $include on the $edge edge" }
    return $names
}

# CLASSES
# Each class is a name and one or more queries; its worst path is the worst
# of them. Port groups take the paths from their inputs and to their outputs,
# so their lists are filled after the clocks are known.
set classes [dict create]
set bank_macros {u_gather\.g_stage\[\d\]\.g_bank\[\d\]\.u_ram\.u_macro}
set sign_macros {u_signflip\.u_sign\d\.u_macro}

dict set classes codebook_read [list [list -through [macro_outputs codebook_read $bank_macros] \
    -to [register_inputs codebook_read {u_gather\.u_window\.g_entry\[\d+\]\.g_slot\[\d+\]\.stored\[\d+\].*}]]]
dict set classes hadamard_cross [list [list -to [register_inputs hadamard_cross {u_hadamard\.g_stride1\[\d+\]\.crossed_q\[\d+\].*}]]]
dict set classes hadamard_middle [list [list -to [register_inputs hadamard_middle {u_hadamard\.g_stride4\[\d+\]\.middle_q\[\d+\].*}]]]
dict set classes hadamard_last [list [list -to [register_inputs hadamard_last {u_hadamard\.g_stride16\[\d+\]\.result_q\[\d+\].*}]]]
dict set classes decode_multiply [list [list -to [register_inputs decode_multiply {u_decode\.g_group\[\d\]\.product\[\d+\]\[\d+\].*}]]]
dict set classes decode_add [list [list -to [register_inputs decode_add {u_decode\.g_group\[\d\]\.g_lane\[\d\]\.lane_q\[\d+\].*}]]]
dict set classes sign_flip [list [list -through [macro_outputs sign_flip $sign_macros] \
    -to [register_inputs sign_flip {u_signflip\.g_lane\[\d+\]\.lane_q\[\d+\].*}]]]
dict set classes bf16 [list [list -to [register_inputs bf16 {u_bf16\.g_lane\[\d+\]\.(norm_\w+|pack_q)\M.*}]]]

set port_classes [dict create \
    west_stream [port_group west_stream west {^s_axis_} {^$}] \
    east_output [port_group east_output east {^out_} {^$}] \
    south_control [port_group south_control south {^s_axil_} {^$}] \
    south_test [port_group south_test south {.} {^s_axil_}]]
dict for {class ports} $port_classes { dict set classes $class {} }

dict set classes root_gates [list [list -to [gate_enables root_gates {u_clkrst\.g_root\[\d\]\.u_root_icg\.u_gate}]]]
dict set classes lane_gates [list [list -to [gate_enables lane_gates {u_(decode|hadamard|signflip|bf16|outbuf)\.g_(gate|group)\[\d\]\.u_\w+_gate\.u_gate}]]]
dict set classes other_gates [list [list -to [gate_enables other_gates {(u_clkrst\.u_cfg_icg|u_ctrl\..*|u_gather\.(g_stage\[\d\]\.g_bank\[\d\]\.u_queue|u_window)\..*|u_intake\.u_(ir|issue)_gate_\w+)\.u_gate}]]]
dict set classes macro_gates [list [list -to [gate_enables macro_gates {u_(gather|intake|signflip)\..*\.u_(macro|write|read)_gate\.u_gate}]]]
dict set classes synchronizers [list [list -to [register_inputs synchronizers {u_\w+\.u_\w+_sync\.stage\[\d\].*}]]]
set reset_sources [get_cells -quiet -regexp {u_clkrst\.(core_rst|cfg_rst|u_(core|cfg)_rst_sync\.stage\[1\])\$.*}]
if {[llength $reset_sources] != 4} { lappend missing "reset_tree: [llength $reset_sources] of the 4 reset registers found" }
dict set classes reset_tree [list [list -from $reset_sources]]
dict set classes block [list {}]

# Every clock gate must fall in one of the gate classes.
set gates 0
foreach class {root_gates lane_gates other_gates macro_gates} {
    incr gates [llength [lindex [dict get $classes $class] 0 1]]
}
set all_gates [llength [get_pins -quiet -of_objects [get_cells *] -filter "lib_pin_name == ENA"]]
if {$gates != $all_gates} { lappend missing "gates: the gate classes hold $gates of the $all_gates clock gate enables" }

if {[llength $missing]} {
    foreach line $missing { puts "FAIL worst paths: $line" }
    exit 1
}

# TIMING
# A routed layout is read with its sign-off parasitics and propagated
# clocks. A placed one (PLACED=1) has no tree yet: its wires are estimated
# from placement with the platform's layer figures, and its clocks are
# ideal, as the flow times it there.
if {[info exists ::env(PLACED)] && $::env(PLACED)} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    read_sdc constraints/$mode.sdc
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set clock_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $data_inputs ? [continue] : [get_full_name $port]} }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
dict for {class ports} $port_classes {
    set inputs {}
    set driven {}
    foreach name $ports {
        set name [string map {\\ ""} $name]
        if {$name in $data_inputs} {
            lappend inputs $name
        } elseif {$name in $outputs} {
            lappend driven $name
        } elseif {$name ni $clock_inputs} {
            lappend missing "$class: port $name is neither a data input nor an output"
        }
    }
    set queries {}
    if {[llength $inputs]} { lappend queries [list -from [get_ports $inputs]] }
    if {[llength $driven]} { lappend queries [list -to [get_ports $driven]] }
    dict set classes $class $queries
}
if {[llength $missing]} {
    foreach line $missing { puts "FAIL worst paths: $line" }
    exit 1
}

# PATH SPLIT
# Delays of the data path from the launching clock pin or input port to the
# end: the launch arc of a macro counts as macro delay, every other arc within
# one instance as cell delay, and each step from a driver to a load as wire.
set macro_masters [lmap macro $macros { [ord::get_db] findMaster $macro }]

proc is_macro {pin} {
    set instance [$pin instance]
    expr {$instance ne "NULL" && [[sta::sta_to_db_inst $instance] getMaster] in $::macro_masters}
}

# The search hands the data path from the register output on, so the launch
# arc is measured from the latest (setup) or earliest (hold) rising clock
# arrival at the register's clock pin. Every register and macro of the block
# takes the rising edge. A path from a port has no launch arc.
proc clock_arrival {pin delay_type} {
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $input]} {
            set vertex [lindex [$input vertices] 0]
            return [list $input [[sta::vertex_worst_arrival_path_rf $vertex rise $delay_type] arrival]]
        }
    }
    error "no clock pin on [get_full_name [$pin instance]]"
}

proc split_path {path_end delay_type} {
    set points [get_property $path_end points]
    set first [[$path_end path] start_path]
    set previous_pin [$first pin]
    set previous_time [$first arrival]
    set start_pin $previous_pin
    set start_time $previous_time
    if {![$previous_pin is_top_level_port]} {
        lassign [clock_arrival $previous_pin $delay_type] start_pin start_time
    }
    set cell 0.0
    set wire 0.0
    set macro 0.0
    set depth 0
    set previous_pin $start_pin
    set previous_time $start_time
    foreach point $points {
        set pin [$point pin]
        set time [$point arrival]
        if {$pin eq $previous_pin} continue
        set delay [expr {$time - $previous_time}]
        set same [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
                        && [$pin instance] eq [$previous_pin instance]}]
        if {!$same} {
            set wire [expr {$wire + $delay}]
        } elseif {[is_macro $pin]} {
            set macro [expr {$macro + $delay}]
        } else {
            set cell [expr {$cell + $delay}]
            if {$previous_pin ne $start_pin} { incr depth }
        }
        set previous_pin $pin
        set previous_time $time
    }
    list [expr {$time - $start_time}] $cell $wire $macro $depth [get_full_name $start_pin] [get_full_name $pin]
}

# A register behind a clock gate whose clock arc were disabled would have no
# clock, and so no setup check. Every endpoint must have one, except a data
# pin that is tied to a constant, which has no path to time.
proc unconstrained {pins} {
    set untimed 0
    set tied 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr tied } else { incr untimed }
    }
    list $untimed $tied
}

# WORST PATH OF EACH CLASS
# A path end lives only until the next search, so each one is taken apart
# at once and the report is searched again for the worst.
set rows [open $::env(OUTPUT).tsv w]
set report $::env(OUTPUT).rpt
file delete $report
set failures 0

# Ends that lie less than 30 ps above the block's worst slack are counted
# for each class, to show which classes would have to move if the block had
# to gain that much.
set margin 30.0
foreach check $checks {
    set delay_type [dict get {setup max hold min} $check]
    set block_worst [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -path_delay $delay_type -group_path_count 1] {
        expr {[$path_end is_unconstrained] ? [continue] : [$path_end slack] * 1e12}
    }]]
    set below [expr {$block_worst + $margin}]
    dict for {class queries} $classes {
        set worst {}
        set ends {}
        set near {}
        foreach query $queries {
            foreach path_end [find_timing_paths -path_delay $delay_type {*}$query -slack_max $below \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                if {![$path_end is_unconstrained]} { lappend near [get_full_name [$path_end pin]] }
            }
            set found ""
            foreach path_end [find_timing_paths -path_delay $delay_type {*}$query -group_path_count 1 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                if {$found eq "" || [$path_end slack] < [$found slack]} { set found $path_end }
            }
            if {$found ne "" && (![llength $worst] || [$found slack] < [lindex $worst 0])} {
                set worst [list [$found slack] {*}[split_path $found $delay_type] $query]
            }
            set to [lsearch -exact $query -to]
            if {$to >= 0} { lappend ends {*}[lindex $query $to+1] }
        }

        set untimed 0
        set tied 0
        if {$check eq "setup" && [llength $ends]} { lassign [unconstrained $ends] untimed tied }
        if {$untimed} {
            puts "FAIL worst paths: $class has $untimed endpoints without a setup check in $mode at $corner"
            incr failures
        }
        if {![llength $worst]} {
            puts $rows [join [list $mode $corner $check $class "no path" - - - - - - - [llength $ends] $untimed $tied 0] \t]
            puts "$check $class: no path"
            continue
        }

        lassign $worst slack data cell wire macro depth start end query
        set share [lmap part [list $cell $wire $macro] { format %.1f [expr {100.0 * $part / $data}] }]
        puts $rows [join [list $mode $corner $check $class [format %.1f [expr {$slack * 1e12}]] \
            [format %.1f [expr {$data * 1e12}]] $depth {*}$share $start $end [llength $ends] $untimed $tied \
            [llength [lsort -unique $near]]] \t]
        puts "$check $class: [format %.1f [expr {$slack * 1e12}]] ps, $start to $end"

        set file [open $report a]
        puts $file "# $mode $corner $check $class"
        close $file
        report_checks -path_delay $delay_type {*}$query -group_path_count 1 -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 >> $report
    }
}
close $rows

# BLOCK ENDPOINTS
# Every register data pin, not only those of the classes.
set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
lassign [unconstrained $registers] untimed tied
puts "$mode $corner: $untimed of [llength $registers] register data pins without a setup check, $tied more tied to a constant"
if {$untimed} { incr failures }

exit [expr {$failures ? 1 : 0}]
