# Bad input for the views check: a copy of a view in which out_valid's late
# clock to output is 500 ps longer, far past the end of its budget.
lassign $argv view output
set raise 500

set file [open $view]
set lines [split [read $file] \n]
close $file

# The early arcs stand in the timing groups with an sdf_cond and stay as
# they are.
set result {}
set in_pin 0
set late 1
set table ""
set raised 0
foreach line $lines {
    if {[regexp {^\s*pin\("out_valid"\)} $line]} { set in_pin 1 }
    if {$in_pin} {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
        if {$table eq "timing"} { set late 1 }
        if {[regexp {sdf_cond} $line]} { set late 0 }
        if {$late && $table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set line $head[join [lmap value [split $numbers ,] { format %.2f [expr {$value + $raise}] }] ,]$tail
            incr raised
        }
        if {[regexp {^    \}$} $line]} { set in_pin 0 }
    }
    lappend result $line
}
if {$raised == 0} { error "no late clock to output table of out_valid in $view" }

set file [open $output w]
puts -nonewline $file [join $result \n]
close $file
puts "raised $raised rows of out_valid's late clock to output by $raise ps in $output"
