# SPARE LAYOUT
# Reads the spliced DEF of a spare layout and writes its database and its
# netlist without physical-only cells. The DEF itself is the layout.
source $::env(SCRIPTS_DIR)/load.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set faults [check_wiring]
check_placement
if {$faults > 0} {
  error "spare: the spliced layout has $faults wiring faults"
}
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
