foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# Functional mode with scan enable and test mode left free, as in the layout
# flow, so that the scan ports get their arcs as well. The SDC copy has no
# driving cell, since the model would count it into every arc.
set ::clock_tree_built 1
set ::env(SDC_TEST_FREE) 1
read_sdc $::env(VIEW_SDC)

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name ale_top $::env(VIEW_LIB)
