# SPARE CELLS
source [file join [file dirname [info script]] check_spares.tcl]
