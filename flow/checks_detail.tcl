set check_cells 1
source [file join [file dirname [info script]] checks.tcl]
