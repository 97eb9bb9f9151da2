read_db $::env(DATABASE)
set block [ord::get_db_block]

set datapath {u_intake u_gather u_decode u_hadamard u_signflip u_bf16 u_outbuf}
set lane_groups 4
set min_share 92.0

# CLOCK TRACE
# Walks from a clock pin's net back to the port through buffers, inverters
# and clock gates. The result is the list of gates passed, nearest first,
# or an error text when the walk ends anywhere but at core_clk.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_pins {master io} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} { lappend names [$mterm getName] }
    }
    return $names
}

proc trace {net} {
    global traced
    if {[info exists traced($net)]} { return $traced($net) }
    set name [$net getName]
    set source [driver $net]
    if {$source eq ""} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        set result [expr {$ports eq "core_clk" ? [list ok {}] : [list error "net $name is driven by [expr {[llength $ports] ? $ports : "nothing"}]"]}]
    } else {
        set inst [$source getInst]
        set master [$inst getMaster]
        set inputs [signal_pins $master INPUT]
        if {[string match "ICG*" [$master getName]]} {
            set result [trace [[$inst findITerm CLK] getNet]]
            if {[lindex $result 0] eq "ok"} { set result [list ok [linsert [lindex $result 1] 0 [$inst getName]]] }
        } elseif {[llength $inputs] == 1 && [llength [signal_pins $master OUTPUT]] == 1} {
            set result [trace [[$inst findITerm [lindex $inputs 0]] getNet]]
        } else {
            set result [list error "net $name is driven by [$inst getName] ([$master getName])"]
        }
    }
    set traced($net) $result
    return $result
}

proc plain {name} { string map {\\ ""} $name }

proc unit_of {name} {
    set first [lindex [split $name .] 0]
    expr {[string match "u_*" $first] ? $first : "top"}
}

# FLOPS BY UNIT
set errors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match "ICG*" [$master getName]]} continue
    set unit [unit_of [$inst getName]]
    foreach key {flops one two root} { if {![info exists count($unit,$key)]} { set count($unit,$key) 0 } }
    incr count($unit,flops)
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend errors "[$inst getName] has no clock net"
        continue
    }
    lassign [trace [$clock getNet]] status gates
    if {$status ne "ok"} {
        lappend errors $gates
        continue
    }
    if {[llength $gates] >= 1} { incr count($unit,one) }
    if {[llength $gates] >= 2} {
        incr count($unit,two)
        set inner([plain [lindex $gates 0]]) $unit
    }
    foreach gate $gates {
        if {[string match "u_clkrst.g_root*" $gate]} {
            incr count($unit,root)
            set roots($unit,[plain $gate]) 1
            break
        }
    }
}

# REPORT
set units [lsort -unique [lmap key [array names count *,flops] { lindex [split $key ,] 0 }]]
set total 0
set gated 0
set failures 0
puts [format "%-12s %7s %9s %9s %9s %6s  %s" unit flops "gated %" "2 gates %" "root %" inner root]
foreach unit $units {
    set flops $count($unit,flops)
    incr total $flops
    incr gated $count($unit,one)
    set inner_gates [llength [lmap {gate owner} [array get inner] { if {$owner ne $unit} continue; set gate }]]
    set root_gates [lmap key [array names roots $unit,*] { lindex [split $key ,] 1 }]
    puts [format "%-12s %7d %9.1f %9.1f %9.1f %6d  %s" $unit $flops \
        [expr {100.0 * $count($unit,one) / $flops}] [expr {100.0 * $count($unit,two) / $flops}] \
        [expr {100.0 * $count($unit,root) / $flops}] $inner_gates [join $root_gates]]

    # Every unit hangs on a root gate in u_clkrst. The datapath units gate
    # again per lane group, 32 lanes in groups of 8.
    if {$unit in {top u_clkrst}} continue
    if {![llength $root_gates]} {
        puts "FAIL $unit has no root gate in u_clkrst"
        incr failures
    }
    if {$unit in $datapath && $inner_gates < $lane_groups} {
        puts "FAIL $unit has $inner_gates second-level gates, fewer than its $lane_groups lane groups"
        incr failures
    }
}
foreach unit [concat $datapath u_ctrl u_bist] {
    if {$unit ni $units} {
        puts "FAIL $unit has no flops in this database"
        incr failures
    }
}
foreach error [lrange $errors 0 9] { puts "FAIL clock trace: $error" }
incr failures [llength $errors]

if {$total == 0} {
    puts "FAIL clock gating: no flops found in $::env(DATABASE)"
    exit 1
}
set share [expr {100.0 * $gated / $total}]
if {$share < $min_share} { incr failures }
puts [format "%s clock gating: %.2f%% of %d flops behind a clock gate (at least %.0f%%), %d structure or trace faults" \
    [expr {$failures ? "FAIL" : "PASS"}] $share $total $min_share [expr {$failures - ($share < $min_share)}]]
exit [expr {$failures ? 1 : 0}]
