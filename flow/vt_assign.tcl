# VT ASSIGNMENT OF THE 1.1 GHZ GRADE
# The specification's Vt plan: a logic cell may take SLVT only where it lies
# on a path whose setup slack at the slow corner is under the margin given.
# Registers, clock gates, the clock tree, tie cells and the macros keep the
# threshold that synthesis and the tree builder gave them. Each round takes
# the worst path to every end point under the margin, moves each LVT or RVT
# logic cell on its data path to the SLVT cell of the same function and size,
# and times again, until no end point is under the margin, no cell is left
# to move, or the rounds run out. Every move is counted and printed.
#
# vt_assign margin_ps rounds [parasitics] [scene]: returns the number of cells
# moved; parasitics is the estimate_parasitics option of the stage.

proc vt_slvt_master {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} { return "" }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc vt_movable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    set name [$master getName]
    # Registers, clock gates and tie cells keep their threshold.
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $name]} { return 0 }
    # So does every cell that drives a clock net.
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc vt_assign {margin_ps rounds {parasitics -placement} {scene slow}} {
    set block [ord::get_db_block]
    set moved 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin_ps]
        if {![llength $ends]} break
        set candidates [dict create]
        foreach path_end $ends {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {$cell eq ""} continue
                set name [get_full_name $cell]
                if {[dict exists $candidates $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![vt_movable $inst]} continue
                set slvt [vt_slvt_master [[$inst getMaster] getName]]
                if {$slvt eq ""} continue
                dict set candidates $name [$slvt getName]
            }
        }
        if {![dict size $candidates]} break
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        dict for {name master} $candidates {
            replace_cell $name $master
        }
        incr moved [dict size $candidates]
        estimate_parasitics $parasitics
        puts [format "vt_assign round %d: %d end points under %.0f ps, worst %.1f ps, %d cells to SLVT, worst then %.1f ps" \
            $round [llength $ends] $margin_ps $worst [dict size $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    puts [format "vt_assign: %d cells moved to SLVT, worst setup %.1f ps" $moved [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    return $moved
}
