# GLOBAL ROUTE OF THE GRADE WITH SPARES
# The grade's Vt assignment, then the macro gate trim ahead of it.
source [file join [file dirname [info script]] pre_grt_g1100.tcl]
source [file join [file dirname [info script]] pre_grt_spare.tcl]
