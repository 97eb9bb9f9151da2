# Bad input for the abstract crossing check: the block is one M7 pitch
# wider, so the reserved grid east of it is out of phase with the block's.
source [file join [file dirname [info script]] abstract_file.tcl]

set index [lsearch -regexp $lines {^\s*SIZE }]
set lines [lreplace $lines $index $index [format "  SIZE %.3f BY %s ;" [expr {$width + 0.064}] $height]]

write_abstract $lines
