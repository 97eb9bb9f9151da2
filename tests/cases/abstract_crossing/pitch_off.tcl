# Bad input for the abstract crossing check: the block is one M7 pitch
# wider, so the reserved grid east of it is out of phase with the block's.
set file [open $::env(ABSTRACT)]
set lines [split [read $file] \n]
close $file

set index [lsearch -regexp $lines {^\s*SIZE }]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [lindex $lines $index] -> width height]} {
    error "no SIZE line in $::env(ABSTRACT)"
}
set lines [lreplace $lines $index $index [format "  SIZE %.3f BY %s ;" [expr {$width + 0.064}] $height]]

set file [open $::env(OUTPUT) w]
puts -nonewline $file [join $lines \n]
close $file
