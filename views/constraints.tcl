foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]
read_spef $::env(VIEW_SPEF)

# MODE
# Functional mode is written as it is signed off, with scan enable and test
# mode held low.
unset -nocomplain ::env(SDC_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# RESOLVED SDC
# The port budgets refer to the register nearest the mean clock arrival. The
# written file names that register, so it needs no helper to be read again.
write_sdc -digits 4 $::env(VIEW_SDC_OUT)
