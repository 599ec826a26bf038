source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DESIGN
# One session a mode, with the extracted parasitics read for each corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
if {$::env(TIMING_MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  set ::env(SDC_TEST_FREE) 0
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK AT EACH CORNER
foreach corner $::env(CORNERS) {
  puts "timing: $::env(TIMING_MODE) at $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
  report_clock_latency -corner $corner -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
