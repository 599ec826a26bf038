source $::env(SCRIPTS_DIR)/load.tcl

# A TRUNK ROUTED ROUND THE CAPTURE BANK
# The trunk's guides are replaced by a route along the capture bank's north
# edge, as the global router laid it when the trunk found no room on M6
# across the bank. The trunk check must stop the flow before detailed
# routing.
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk [$block findNet $::env(TRUNK_ROUTE_NET)]

# Capture bank and the trunk's ends
set bank_top -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
if {$bank_top < 0} {
  utl::error FLW 985 "trunk case: no capture SRAM"
}
set ends {}
foreach iterm [$trunk getITerms] {
  set box [$iterm getBBox]
  lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$iterm isOutputSignal]]
}
set ends [lsort -integer -index 2 -decreasing $ends]
lassign [lindex $ends 0] source_x source_y
lassign [lindex $ends end] sink_x sink_y

# Guides one gcell wide: up to the bank's north edge on M5, along it on M6,
# and down to the tap on M5.
set gcell [expr {[$tech getDbUnitsPerMicron] * 57 / 100}]
set north [expr {$bank_top + 2 * $gcell}]
foreach guide [$trunk getGuides] {
  odb::dbGuide_destroy $guide
}
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
odb::dbGuide_create $trunk $m5 $m5 [odb::new_Rect $source_x [expr {min($source_y, $north)}] [expr {$source_x + $gcell}] [expr {max($source_y, $north) + $gcell}]] 0
odb::dbGuide_create $trunk $m6 $m6 [odb::new_Rect [expr {min($source_x, $sink_x)}] $north [expr {max($source_x, $sink_x) + $gcell}] [expr {$north + $gcell}]] 0
odb::dbGuide_create $trunk $m5 $m5 [odb::new_Rect $sink_x [expr {min($sink_y, $north)}] [expr {$sink_x + $gcell}] [expr {max($sink_y, $north) + $gcell}]] 0

source [file join [file dirname [info script]] .. .. flow trunk_route.tcl]
