# Cells are not on rows yet, so the supply check covers the grid alone.
set check_cells 0
source [file join [file dirname [info script]] checks.tcl]
