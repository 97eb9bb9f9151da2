# Bad input for the abstract crossing check: the last M7 obstruction runs on
# to the block's east edge, against the top's next reserved track.
source [file join [file dirname [info script]] abstract_file.tcl]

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

write_abstract $lines
