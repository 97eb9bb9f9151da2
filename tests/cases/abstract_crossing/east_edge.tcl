# Bad input for the abstract crossing check: the last M7 obstruction runs on
# to the block's east edge, against the top's next reserved track.
set file [open $::env(ABSTRACT)]
set lines [split [read $file] \n]
close $file

set size [lsearch -inline -regexp $lines {^\s*SIZE }]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
    error "no SIZE line in $::env(ABSTRACT)"
}

set layer ""
set last -1
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer eq "M7" && [regexp {^\s*RECT} $line]} { set last $index }
}
if {$last < 0} {
    error "no M7 obstruction in $::env(ABSTRACT)"
}
lassign [regexp -inline -all {[-0-9.]+} [lindex $lines $last]] x1 y1 x2 y2
set lines [lreplace $lines $last $last "      RECT $x1 $y1 $width $y2 ;"]

set file [open $::env(OUTPUT) w]
puts -nonewline $file [join $lines \n]
close $file
