# FIXED PINS
# Every signal pin takes the layer, shape and place that the table PIN_PLACES
# gives (the pins and macros of a routed layout, written by pin_places.py),
# and is fixed there before any placement, so that no later step chooses its
# slot. The macros are placed by the floorplan's own script.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(PIN_PLACES)]
set placed 0
while {[gets $table line] >= 0} {
  if {[regexp {^# units (\d+)} $line -> units] && $units != $dbu} {
    utl::error FLW 941 "$::env(PIN_PLACES) is in $units units a micron, the database in $dbu"
  }
  if {[string match "#*" $line] || [string match "macro *" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 9} {
    utl::error FLW 942 "cannot read '$line' in $::env(PIN_PLACES)"
  }
  lassign $line name layer_name x1 y1 x2 y2 x y orient
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 943 "$::env(PIN_PLACES) names $name, which the netlist has no port for"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 944 "no layer $layer_name for $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $table

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 945 "[llength $missing] ports have no place in $::env(PIN_PLACES), such as [lindex $missing 0]"
}
puts "pins: $placed signal pins fixed from $::env(PIN_PLACES)"
