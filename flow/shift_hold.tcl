source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT MODE
# The flow repairs with the functional SDC, where the crossings between
# core_clk and apb_clk carry no hold check. In shift both clocks come from one
# tester clock, so those paths are timed for hold and are repaired here, in a
# session of their own with the shift SDC alone.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_tns -min -digits 1

# REPAIR
# The new hold buffers are kept from later repair, which times the functional
# mode alone and would otherwise size them down or remove them.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "shift: $kept new cells kept from later repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
