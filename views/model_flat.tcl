# The LEFs mark the SRAMs as blocks, so that the SDC's mean clock arrival
# leaves them out, as it did when the models were written.
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODEL_KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design ale_top
read_spef $::env(MODEL_SPEF)

# CONSTRAINTS
# The mode's own SDC without its driving cells, as the timing models were
# written. Functional mode leaves scan enable and test mode free, as the models do.
set ::clock_tree_built 1
if {$::env(MODEL_MODE) eq "func"} {
  set ::env(SDC_TEST_FREE) 1
}
read_sdc $::env(MODEL_SDC)

source [file join [file dirname [info script]] model_ports.tcl]
write_port_figures $::env(MODEL_FIGURES)
puts "model: flat block figures in $::env(MODEL_FIGURES)"
