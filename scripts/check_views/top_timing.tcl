set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL views $::mode $::corner: $message"
    exit 1
}

foreach file [list $::env(VIEW) $::env(SDC) $::env(NETLIST)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $::env(WORK_DIR)

# BLOCK CONSTRAINTS
# The block's SDC of the mode runs in an interpreter of its own, in which
# the object queries return names and each constraint that bears on a port
# is recorded. Everything else in it is skipped.
proc options {values flags arguments} {
    set found {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $values} {
            dict set found $word [lindex $arguments [incr index]]
        } elseif {$word in $flags} {
            dict set found $word 1
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            fail "$::env(SDC): unexpected option $word"
        } else {
            lappend positional $word
        }
    }
    return [list $found $positional]
}

proc flat {objects} { concat {*}$objects }

set clocks {}
set generated {}
set uncertainty {}
set budgets {}
set hold_free {}
set held {}
set loads {}
set derates {}

proc record {command args} {
    switch $command {
        create_clock {
            lassign [options {-name -period -waveform} {-add} $args] found objects
            dict set ::clocks [dict get $found -name] [list [dict get $found -period] [flat $objects]]
        }
        create_generated_clock {
            lassign [options {-name -source -edges -divide_by -multiply_by -master_clock -edge_shift} \
                {-invert -combinational -add} $args] found objects
            if {![dict exists $found -edges]} { fail "$::env(SDC): generated clock without -edges" }
            dict set ::generated [dict get $found -name] [dict get $found -edges]
        }
        set_clock_uncertainty {
            lassign [options {-from -to -rise_from -rise_to -fall_from -fall_to} {-setup -hold} $args] found rest
            lassign $rest value objects
            foreach clock [flat $objects] {
                foreach side {-setup -hold} {
                    if {[dict exists $found $side]} { dict set ::uncertainty $clock $side $value }
                }
            }
        }
        set_input_delay - set_output_delay {
            lassign [options {-clock -reference_pin} {-max -min -add_delay -rise -fall -clock_fall \
                -network_latency_included -source_latency_included} $args] found rest
            lassign $rest value objects
            set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            foreach port [flat $objects] {
                foreach side {-max -min} {
                    if {[dict exists $found $side]} {
                        dict set ::budgets $port clock [dict get $found -clock]
                        dict set ::budgets $port direction $direction
                        dict set ::budgets $port $side $value
                    }
                }
            }
        }
        set_false_path {
            lassign [options {-from -to -through} {-setup -hold -rise -fall} $args] found rest
            if {[dict exists $found -hold] && [dict exists $found -from] && ![dict exists $found -to]} {
                lappend ::hold_free {*}[flat [dict get $found -from]]
            } else {
                fail "$::env(SDC): a false path other than a hold exception on inputs"
            }
        }
        set_case_analysis {
            lassign $args value objects
            foreach port [flat $objects] { dict set ::held $port $value }
        }
        set_load {
            lassign [options {} {-pin_load -wire_load -max -min -rise -fall -subtract_pin_load} $args] found rest
            lassign $rest value objects
            foreach port [flat $objects] { dict set ::loads $port $value }
        }
        set_timing_derate {
            lassign [options {} {-early -late -cell_delay -cell_check -net_delay -data -clock -rise -fall} $args] found rest
            lassign $rest value objects
            if {[llength $objects] == 0} {
                foreach side {-early -late} {
                    if {[dict exists $found $side]} { dict set ::derates $side $value }
                }
            }
        }
    }
}

set reader [interp create -safe]
foreach query {get_ports get_pins get_clocks get_lib_cells get_cells get_nets} {
    $reader alias $query flat
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_input_delay set_output_delay \
        set_false_path set_case_analysis set_load set_timing_derate} {
    $reader alias $command record $command
}
$reader eval {proc unknown {args} {}}
set file [open $::env(SDC)]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} { fail "$::env(SDC) does not read: $message" }
interp delete $reader

if {![dict exists $clocks core_clk]} { fail "$::env(SDC) has no core_clk" }
lassign [dict get $clocks core_clk] period clock_ports
foreach side {-early -late} {
    if {![dict exists $derates $side]} { fail "$::env(SDC) has no $side derate" }
}

# CLOCK ARRIVALS
# The budgets count from the clock at the block's register nearest the mean
# arrival, early for hold and late for setup, which the view's library
# comment gives for each clock.
set file [open $::env(VIEW)]
set head [read $file 4000]
close $file
if {![regexp {comment : "([^"]*)"} $head -> comment] || ![regexp {nearest the mean: (.*)} $comment -> list]} {
    fail "$::env(VIEW) gives no register clock arrival"
}
set arrivals {}
foreach {clock early to late unit} [string map {, { }} $list] { dict set arrivals $clock [list $early $late] }
foreach clock [concat [dict keys $clocks] [dict keys $generated]] {
    if {![dict exists $arrivals $clock]} { fail "$::env(VIEW) gives no clock arrival for $clock" }
}

# BLOCK PORTS
# The ports come from the hand-off netlist, so that a port the view leaves
# out is found missing.
set ports {}
set file [open $::env(NETLIST)]
set started 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        set started 1
        if {$high eq ""} {
            dict set ports $name [list $direction {}]
        } else {
            dict set ports $name [list $direction [lsort -integer [list $high $low]]]
        }
    } elseif {$started} {
        break
    }
}
close $file
if {![dict size $ports]} { fail "no port declarations in $::env(NETLIST)" }

# TOP NETLIST
# A register on every port bit, on the clock of its budget: core_clk, or
# cfg_clk behind a divider for ports budgeted on the generated clock. Each
# input register drives its port through the buffer that the block's
# budgets assume at every input.
proc bits {name range} {
    if {![llength $range]} { return [list $name] }
    lassign $range low high
    set result {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend result "$name\[$bit\]" }
    return $result
}

proc cell_name {bit} { string map {[ _ ] {}} $bit }

set divided [lindex [dict keys $generated] 0]
set lines [list "module gurkha_vqd_top (core_clk);" " input core_clk;" " wire top_clk;"]
lappend lines " BUFx2_ASAP7_75t_R tree (.A(core_clk), .Y(top_clk));"
if {$divided ne ""} { lappend lines " wire $divided;" " BUFx2_ASAP7_75t_R divider (.A(core_clk), .Y($divided));" }
lappend lines " wire unloaded, unloaded_out;" " DFFHQNx1_ASAP7_75t_R launch_unloaded (.CLK(top_clk), .QN(unloaded));" \
    " BUFx2_ASAP7_75t_R drive_unloaded (.A(unloaded), .Y(unloaded_out));"
set connections {}
set launches {}
set captures {}
dict for {name entry} $ports {
    lassign $entry direction range
    if {$name in $clock_ports} {
        lappend connections ".$name\($name\)"
        continue
    }
    if {$direction eq "inout"} { fail "inout port $name" }
    if {[llength $range]} {
        lappend lines " wire \[[lindex $range 1]:[lindex $range 0]\] $name;"
    } else {
        lappend lines " wire $name;"
    }
    lappend connections ".$name\($name\)"
    foreach bit [bits $name $range] {
        set clock core_clk
        if {[dict exists $budgets $bit]} { set clock [dict get $budgets $bit clock] }
        set clock_net [expr {$clock eq $divided ? $divided : "top_clk"}]
        set cell [cell_name $bit]
        if {$direction eq "input"} {
            lappend lines " wire launch_$cell;"
            lappend lines " DFFHQNx1_ASAP7_75t_R launch_$cell (.CLK($clock_net), .QN(launch_$cell));"
            lappend lines " BUFx2_ASAP7_75t_R drive_$cell (.A(launch_$cell), .Y($bit));"
            dict set launches $bit $clock
        } else {
            lappend lines " DFFHQNx1_ASAP7_75t_R capture_$cell (.CLK($clock_net), .D($bit));"
            dict set captures $bit $clock
        }
    }
}
lappend lines " gurkha_vqd block ([join $connections {, }]);" "endmodule"
set top $::env(WORK_DIR)/top.v
set file [open $top w]
puts $file [join $lines \n]
close $file

# LIBRARIES AND LINK
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(VIEW)
read_verilog $top
if {[catch {link_design gurkha_vqd_top} linked] || !$linked} { fail "the top does not link against $::env(VIEW)" }

# CLOCKS
# The block's clock pin takes core_clk straight from the port, and the top's
# registers take it through a tree whose early and late delays are those of
# the block's reference register for their clock, as a top tree does that
# allows for the view's insertion delay. The tree's own latency up to the
# block's pin is the same for both and cancels out, so it is left at 0.
create_clock -name core_clk -period $period [get_ports core_clk]
if {$divided ne ""} {
    create_generated_clock -name $divided -source [get_ports core_clk] -edges [dict get $generated $divided] \
        [get_pins divider/Y]
}
dict for {clock sides} $uncertainty {
    dict for {side value} $sides { set_clock_uncertainty $side $value [get_clocks $clock] }
}
foreach cell [list tree divider] clock [list core_clk $divided] {
    if {$clock eq ""} continue
    lassign [dict get $arrivals $clock] early late
    set_assigned_delay -cell -min -from [get_pins $cell/A] -to [get_pins $cell/Y] $early
    set_assigned_delay -cell -max -from [get_pins $cell/A] -to [get_pins $cell/Y] $late
}
set_assigned_transition 0 [get_pins [concat tree/Y [expr {$divided ne "" ? "divider/Y" : ""}]]]
set_propagated_clock [all_clocks]

# The block's control registers take only the core_clk edges that cfg_phase
# marks, which are the edges of the top's cfg_clk, so a transfer between
# them and the top has a whole cfg_clk period. The view relates those ports
# to core_clk, which alone would allow one core_clk period. The bench's
# control run, with accesses in both phases, covers the phase rule.
if {$divided ne ""} {
    set edges [dict get $generated $divided]
    set cycles [expr {([lindex $edges 2] - [lindex $edges 0]) / 2}]
    set_multicycle_path -setup -end $cycles -from [get_clocks $divided] -to [get_clocks core_clk]
    set_multicycle_path -hold -end [expr {$cycles - 1}] -from [get_clocks $divided] -to [get_clocks core_clk]
    set_multicycle_path -setup -start $cycles -from [get_clocks core_clk] -to [get_clocks $divided]
    set_multicycle_path -hold -start [expr {$cycles - 1}] -from [get_clocks core_clk] -to [get_clocks $divided]
}

# TOP SIDE OF EACH PORT
# The top side is given exactly the budget. An input register's clock to
# output takes the port's input delay, its maximum for setup and its minimum
# for hold, and an output register asks the port's output delay as its
# setup time and its negated minimum as its hold time. With the clocks
# above, a top path then meets setup and hold exactly when the view's arc at
# that port meets the budget, with the same uncertainty.
#
# The budgets assume a BUFx2 with no input slew at every input, which
# OpenSTA counts as that buffer's delay into the port's load less its delay
# into none. The input registers drive such a buffer, and their clock to
# output is shortened by its unloaded delay, taken from a spare buffer.
set faults {}
set_assigned_transition 0 [get_pins launch_unloaded/QN]
set unloaded_edge [get_timing_edges -from [get_pins drive_unloaded/A] -to [get_pins drive_unloaded/Y]]
dict for {bit clock} $launches {
    if {![dict exists $budgets $bit]} continue
    set cell launch_[cell_name $bit]
    set_assigned_transition 0 [get_pins $cell/QN]
    foreach transition {rise fall} {
        set unloaded [get_property $unloaded_edge delay_max_$transition]
        foreach side {-max -min} {
            set_assigned_delay -cell $side -$transition -from [get_pins $cell/CLK] -to [get_pins $cell/QN] \
                [expr {[dict get $budgets $bit $side] - $unloaded}]
        }
    }
}

# The view's clock to output tables count the port's own capacitance into
# their load, which OpenSTA leaves out of the lookup, so it is added to the
# port's load here.
dict for {bit clock} $captures {
    if {![dict exists $budgets $bit]} continue
    set cell capture_[cell_name $bit]
    set_assigned_check -setup -from [get_pins $cell/CLK] -to [get_pins $cell/D] [dict get $budgets $bit -max]
    set_assigned_check -hold -from [get_pins $cell/CLK] -to [get_pins $cell/D] [expr {-[dict get $budgets $bit -min]}]
    if {[dict exists $loads $bit]} {
        set view_pin [get_lib_pins -quiet */gurkha_vqd/$bit]
        if {[llength $view_pin] != 1} { fail "the view has no single pin $bit" }
        set own [get_property $view_pin capacitance]
        set_load -subtract_pin_load [expr {[dict get $loads $bit] + $own}] [get_nets $bit]
    }
}

# The view's clock to output arcs carry no derate, while its checks do, so
# the block's own derates go on its cell delays.
set_timing_derate -cell_delay -early [dict get $derates -early] [get_cells block]
set_timing_derate -cell_delay -late [dict get $derates -late] [get_cells block]

# SLACK AT EACH PORT
# An input is checked at the block's pin and an output at its register.
# A port held by the mode's case analysis has no arcs, nor has an input
# that the block never reads (UNREAD), and an input whose hold is excepted
# in the block's SDC has no hold arc. The asynchronous inputs are timed on
# their input delay like the others, because the block's own bound on them
# ignores clock latency and can't be seen in a view.
set unread [expr {[info exists ::env(UNREAD)] ? $::env(UNREAD) : {}}]
proc slack {pin side} {
    set value [get_property [get_pins $pin] slack_$side]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return "" }
    return $value
}

set results {}
set unread_bits {}
array set missed {setup 0 hold 0}
dict for {name entry} $ports {
    lassign $entry direction range
    if {$name in $clock_ports} continue
    foreach bit [bits $name $range] {
        set cell [cell_name $bit]
        set pin [expr {$direction eq "input" ? "block/$bit" : "capture_$cell/D"}]
        if {![llength [get_pins -quiet block/$bit]]} {
            lappend faults "the view has no pin $bit"
            continue
        }
        set setup [slack $pin max]
        set hold [slack $pin min]
        if {[dict exists $held $bit]} {
            if {$setup ne "" || $hold ne ""} { lappend faults "$bit is held by case analysis but has an arc" }
            dict set results $name held [dict get $held $bit]
            continue
        }
        if {$bit in $unread} {
            if {$setup ne "" || $hold ne ""} { lappend faults "$bit is listed as unread but has an arc" }
            dict lappend unread_bits $name $bit
            continue
        }
        if {![dict exists $budgets $bit]} {
            lappend faults "$bit has no budget in $::env(SDC)"
            continue
        }
        if {$setup eq ""} { lappend faults "$bit has no setup arc" }
        if {$hold eq "" && $bit ni $hold_free} { lappend faults "$bit has no hold arc" }
        if {$hold ne "" && $bit in $hold_free} { lappend faults "$bit has a hold arc although its hold is excepted" }
        foreach side {setup hold} {
            set value [set $side]
            if {$value eq ""} continue
            if {$value < 0} { incr missed($side) }
            if {![dict exists $results $name $side] || $value < [lindex [dict get $results $name $side] 0]} {
                dict set results $name $side [list $value $bit]
            }
        }
    }
}

# REPORT
set report [open $::env(WORK_DIR)/ports.rpt w]
puts $report [format "%-16s %-7s %-10s %10s  %-18s %10s  %-18s" Port Dir Clock "Setup ps" "at" "Hold ps" "at"]
set worst(setup) {}
set worst(hold) {}
dict for {name entry} $ports {
    if {$name in $clock_ports} continue
    set direction [lindex $entry 0]
    if {[dict exists $results $name held]} {
        puts $report [format "%-16s %-7s held at %s by the mode" $name $direction [dict get $results $name held]]
        continue
    }
    set clock [dict get $budgets [lindex [bits $name [lindex $entry 1]] 0] clock]
    set cells [list $name $direction $clock]
    foreach side {setup hold} {
        if {[dict exists $results $name $side]} {
            lassign [dict get $results $name $side] value bit
            lappend cells [format %.1f $value] $bit
            if {$worst($side) eq "" || $value < [lindex $worst($side) 0]} { set worst($side) [list $value $bit] }
        } else {
            lappend cells none {}
        }
    }
    set line [format "%-16s %-7s %-10s %10s  %-18s %10s  %-18s" {*}$cells]
    if {[dict exists $unread_bits $name]} { append line "  unread: [join [dict get $unread_bits $name] {, }]" }
    puts $report [string trimright $line]
}
close $report

foreach side {setup hold} {
    if {$worst($side) eq ""} { fail "no port has a $side check" }
    lassign $worst($side) value bit
    set pin [expr {[dict exists $launches $bit] ? "block/$bit" : "capture_[cell_name $bit]/D"}]
    report_checks -to [get_pins $pin] -path_delay [dict get {setup max hold min} $side] \
        -format full_clock_expanded -digits 2 > $::env(WORK_DIR)/worst_$side.rpt
    if {$value < 0} {
        set text [format "%s misses %s by %.1f ps" $bit $side [expr {-$value}]]
        if {$missed($side) > 1} { append text ", and [expr {$missed($side) - 1}] other bits miss it" }
        lappend faults $text
    }
}

set summary [format "worst setup %+.1f ps at %s, worst hold %+.1f ps at %s" \
    [lindex $worst(setup) 0] [lindex $worst(setup) 1] [lindex $worst(hold) 0] [lindex $worst(hold) 1]]
if {[llength $faults]} { fail "[join [lrange $faults 0 9] {; }]; $summary" }
puts "PASS views $mode $corner: $summary"
