# SPARES ON THE PLACED DESIGN
# The spare script keeps its state in global variables, and hooks run inside a
# procedure, so it is sourced at global level. It places the clusters in free
# row spans of the legal placement. Spare gates and tie nets are held, so that
# repair neither sizes nor removes them; the flops stay free, since a held flop
# stops the tree builder. The checks of the step then see the spares too.
# The step drops the floorplan's variables, so the macro halo comes by a name of its own.
set ::env(MACRO_PLACE_HALO) $::env(SPARE_MACRO_HALO)
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]

set spare_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
    lappend spare_gates [$inst getName]
  }
}
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_*_tie]
puts "spare: [llength $spare_gates] spare gates and their tie nets held"

source [file join [file dirname [info script]] checks_detail.tcl]
