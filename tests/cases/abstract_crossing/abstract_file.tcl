# ABSTRACT IN AND OUT
# Sets lines, width and height from the abstract that ABSTRACT names.
set file [open $::env(ABSTRACT)]
set lines [split [read $file] \n]
close $file

set size [lsearch -inline -regexp $lines {^\s*SIZE }]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
    error "no SIZE line in $::env(ABSTRACT)"
}

proc write_abstract {lines} {
    set file [open $::env(OUTPUT) w]
    puts -nonewline $file [join $lines \n]
    close $file
}
