
# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the SDC is read again
# with propagated clocks to move them onto the built tree.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# USEFUL SKEW, PORT REGISTERS AND SCAN ORDER
source [file join [file dirname [info script]] sram_clock.tcl]
if {[info exists ::env(PORT_CLOCK_MAX)]} {
  source [file join [file dirname [info script]] port_clock.tcl]
}
source [file join [file dirname [info script]] scan_reorder.tcl]

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# REPAIR
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1
}
