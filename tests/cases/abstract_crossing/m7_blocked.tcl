# Bad input for the abstract crossing check: the M7 obstruction covers the
# whole block, with no reserved track left open.
source [file join [file dirname [info script]] abstract_file.tcl]

set output {}
set layer ""
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend output $line
        if {$layer eq "M7"} { lappend output "      RECT 0 0 $width $height ;" }
        continue
    }
    if {$in_obs && $layer eq "M7" && [regexp {^\s*RECT} $line]} continue
    lappend output $line
}
if {[lsearch -regexp $output {^\s*LAYER M7\M}] < 0} {
    error "no M7 obstruction in $::env(ABSTRACT)"
}

write_abstract $output
