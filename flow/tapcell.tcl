set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set distance $::env(TAP_DISTANCE)

tapcell \
  -distance $distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 0

# ROWS WITHOUT TAPS
# Channel rows are short and may come back bare. Each such row gets a tap at
# both ends and at TAP_DISTANCE between them.
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set added 0
set step [expr {round($distance * $dbu)}]
set tap_w [$tap_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set bare 1
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= $x1 && $x < $x2} {
        set bare 0
      }
    }
  }
  if {!$bare} {
    continue
  }
  set site_w [[$row getSite] getWidth]
  set xs [list $x1]
  for {set x [expr {$x1 + $step}]} {$x < $x2 - $tap_w} {incr x $step} {
    lappend xs [expr {$x1 + (($x - $x1) / $site_w) * $site_w}]
  }
  lappend xs [expr {$x2 - $tap_w}]
  foreach x [lsort -unique -integer $xs] {
    set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "tapcell: $added taps added in bare rows"
