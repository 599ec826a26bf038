source $::env(SCRIPTS_DIR)/load.tcl
# Functional mode as sign-off times it: scan enable and test mode held low.
set ::env(SDC_TEST_FREE) 0
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

# SETUP AT SS
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# THRESHOLD VOLTAGE SHARE
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  switch -regexp -matchvar match -- [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
dict for {flavor count} $counts {
  puts [format "vt: %-4s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
report_design_area
