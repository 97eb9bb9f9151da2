# SCAN STITCH
# After the first global placement the scan flops are cut into 16 chains of
# equal length (within one flop) by location. The die is split into 16
# columns of equal flop count, west to east, and each chain climbs the west
# half of its column and comes back down the east half, so that it starts and
# ends near the scan pins on the south edge.
set block [ord::get_db_block]
set chain_count 16
set async_inputs {core_rst_n cfg_rst_n bist_run}

proc is_scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL"} }
proc is_repeater {inst} { regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads reached from a net through buffers and inverters, as {inst pin} pairs.
proc loads_through_repeaters {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[loads_through_repeaters [output_net $inst]]
        } else {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list $bterm port] }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SYNCHRONIZERS
# A synchronizer is a run of flops from an asynchronous input, each stage
# feeding only the next. Its stages stay together and in order in one chain,
# so that no chain ends on a first stage and no stage but the last gets a
# second load.
set unit_of [dict create]
set units {}
foreach port $async_inputs {
    foreach load [loads_through_repeaters [[$block findBTerm $port] getNet]] {
        lassign $load inst pin
        if {$pin ne "D" || ![is_scan_flop $inst]} continue
        set stages [list $inst]
        while 1 {
            set next [loads_through_repeaters [[[lindex $stages end] findITerm QN] getNet]]
            if {[llength $next] != 1 || [lindex $next 0 1] ne "D" || ![is_scan_flop [lindex $next 0 0]]} break
            lappend stages [lindex $next 0 0]
        }
        foreach stage $stages { dict set unit_of [$stage getName] 1 }
        lappend units $stages
        puts "Scan stitch: synchronizer from $port: [lmap stage $stages { $stage getName }]"
    }
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $unit_of [$inst getName]]} { lappend units [list $inst] }
}
set unit_number 0
foreach unit $units {
    foreach flop $unit { dict set unit_of [$flop getName] $unit_number }
    incr unit_number
}

# ORDER
# Columns of equal flop count are taken west to east; each is walked north
# along its west half and back south along its east half.
set flop_total 0
set placed {}
foreach unit $units {
    incr flop_total [llength $unit]
    lassign [centre [lindex $unit 0]] x y
    lappend placed [list $x $y $unit]
}
set placed [lsort -integer -index 0 $placed]

set order {}
set taken 0
for {set column 0} {$column < $chain_count} {incr column} {
    set column_end [expr {($column + 1) * $flop_total / $chain_count}]
    set members {}
    while {$taken < $column_end && [llength $placed]} {
        set placed [lassign $placed entry]
        lappend members $entry
        incr taken [llength [lindex $entry 2]]
    }
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    foreach entry [concat $north $south] { lappend order [lindex $entry 2] }
}

# CHAINS
# Chains take the units in order, each up to its exact length. A synchronizer
# that would cross the end of a chain waits and opens the next one.
set chains {}
set chain {}
set count 0
set waiting {}
set target [expr {$flop_total / $chain_count}]
foreach unit $order {
    if {$count + [llength $unit] > $target} {
        lappend waiting $unit
        continue
    }
    lappend chain {*}$unit
    incr count [llength $unit]
    if {$count == $target} {
        lappend chains $chain
        set index [llength $chains]
        set target [expr {($index + 1) * $flop_total / $chain_count - $index * $flop_total / $chain_count}]
        set chain {}
        set count 0
        foreach unit $waiting {
            lappend chain {*}$unit
            incr count [llength $unit]
        }
        set waiting {}
    }
}
if {[llength $chains] != $chain_count || [llength $chain] || [llength $waiting]} {
    utl::error FLW 902 "Scan stitch: [llength $chains] chains built, [llength $chain] flops left over"
}

# WIRING
# Each flop's SI takes the previous flop's QN, so the chains invert at every
# step. Where the previous flop is a synchronizer stage, SI takes the net on
# this flop's D instead, so that the stage keeps its single load.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex $chains $index]
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $source
    }
    set previous ""
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {$previous ne "" && [dict get $unit_of [$previous getName]] == [dict get $unit_of [$flop getName]]} {
            $si connect [[$flop findITerm D] getNet]
            puts $report "$index [$flop getName] D"
        } else {
            $si connect $source
            puts $report "$index [$flop getName] [expr {$previous eq "" ? "port" : "QN"}]"
        }
        set source [[$flop findITerm QN] getNet]
        set previous $flop
    }

    # scan_out is tied low in the RTL. A buffer of its own, kept from repair,
    # now drives it from the chain's last flop, and the tie goes.
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    set pin [$port getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts $report "$index scan_out\[$index\] QN"
}
close $report
global_connect

set lengths [lmap flops $chains { llength $flops }]
puts "Scan stitch: $flop_total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
