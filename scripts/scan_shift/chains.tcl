read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain_count 16

# CHAIN TRACE
# Each chain is followed from its scan_in port through the SI pins of the
# flops and any buffers or inverters to a scan_out port. A net must lead to
# exactly one SI pin or scan output.
proc is_flop {master} {
    expr {[$master getType] eq "CORE" && [$master isSequential] && ![string match "ICG*" [$master getName]]}
}

proc sinks {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $master]} {
            if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    return $found
}

set faults {}
set chained 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set inversions 0
    set length 0
    set end ""
    set first ""
    while {$end eq ""} {
        set next [sinks $net $inversions]
        if {[llength $next] != 1} {
            lappend faults "chain $chain: net [$net getName] leads to [llength $next] scan inputs or ports after $length flops"
            break
        }
        lassign [lindex $next 0] kind target inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[info exists seen($target)]} {
            lappend faults "chain $chain: [$target getName] is reached twice"
            break
        }
        set seen($target) $chain
        if {$first eq ""} { set first [$target getName] }
        incr length
        set place($target) [list $chain $length $inversions]
        set out [$target findITerm QN]
        if {$out eq "NULL"} {
            set out [$target findITerm Q]
        } else {
            incr inversions
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            lappend faults "chain $chain: [$target getName] drives no net"
            break
        }
        set net [$out getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $end" }
    incr chained $length
    lappend lines "$chain $length [expr {$inversions % 2}]"
    puts [format "chain %2d: %4d flops, %s, from %s to %s" $chain $length \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}] [string map {\\ ""} $first] $end]
}

# Every flop must lie on a chain.
set flops 0
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    incr flops
    if {![info exists seen($inst)]} {
        if {[incr unchained] <= 5} { lappend faults "[$inst getName] is on no chain" }
    }
}
if {[info exists unchained] && $unchained > 5} { lappend faults "[expr {$unchained - 5}] more flops are on no chain" }

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults] || $chained == 0} {
    puts "FAIL scan chains: $chained of $flops flops traced on [llength $lines] chains"
    exit 1
}
# MARKED FLOPS
# Flops named in the first column of the MARKED file get their chain, their
# place from scan_in (1 is the first) and the inversions ahead of their SI,
# with the rest of the line after them.
set marked {}
if {[info exists ::env(MARKED)]} {
    set file [open $::env(MARKED)]
    foreach line [split [read $file] \n] {
        if {![llength $line]} continue
        set name [lindex $line 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![info exists place($inst)]} {
            puts "FAIL scan chains: marked flop $name is not on a chain"
            exit 1
        }
        lappend marked "flop $name $place($inst) [join [lrange $line 1 end]]"
        puts "marked: $name on chain [lindex $place($inst) 0] at [lindex $place($inst) 1], [lindex $place($inst) 2] inversions ahead"
    }
    close $file
}

set file [open $::env(CHAINS) w]
puts $file [join [concat $lines $marked] \n]
close $file
puts "PASS scan chains: $chained of $flops flops traced on [llength $lines] chains, written to $::env(CHAINS)"
