# TRUNK GUIDE ACROSS THE BANK
# The global router took the trunk off its line over the capture bank where
# the channels between the SRAMs are full, since the wide trunk needs more of
# a gcell than the two M6 straps beside it leave. Its guides are replaced by
# one run on M6 in the gcell row of the port's buffer, from the port's
# buffer to the tap; the guides within two gcells of either pin stay, so that
# the pins are reached as the router planned, and detailed routing lays the
# trunk in the free track between the straps. A pin's guide that leaves the
# rows within two gcells of the pin is part of the route round the bank and
# goes too.
set block [ord::get_db_block]
set trunk [$block findNet $::env(TRUNK_ROUTE_NET)]
set guides [$trunk getGuides]
if {[llength $guides] == 0} {
  utl::error FLW 986 "trunk guide: net $::env(TRUNK_ROUTE_NET) has no global route"
}

# Pins and gcell size
set gcell 1e12
foreach guide $guides {
  set box [$guide getBox]
  set gcell [expr {min($gcell, [$box dx], [$box dy])}]
}
set driver ""
set sink ""
foreach iterm [$trunk getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getBBox]
  } else {
    set sink [$iterm getBBox]
  }
}
set left [expr {min([$driver xCenter], [$sink xCenter])}]
set right [expr {max([$driver xCenter], [$sink xCenter])}]
set left_y [expr {[$driver xCenter] < [$sink xCenter] ? [$driver yCenter] : [$sink yCenter]}]
set right_y [expr {[$driver xCenter] < [$sink xCenter] ? [$sink yCenter] : [$driver yCenter]}]

proc near_rows {box y gcell} {
  expr {[$box yMin] >= $y - 3 * $gcell && [$box yMax] <= $y + 3 * $gcell}
}

# Pin guides kept, the rest taken out
set row ""
foreach guide $guides {
  set box [$guide getBox]
  set near_left [expr {[$box xMax] < $left + 2 * $gcell && [near_rows $box $left_y $gcell]}]
  set near_right [expr {[$box xMin] > $right - 2 * $gcell && [near_rows $box $right_y $gcell]}]
  if {!$near_left && !$near_right} {
    odb::dbGuide_destroy $guide
    continue
  }
  if {$row eq "" && [$box dy] == $gcell && [$box yMin] <= [$driver yCenter] && [$driver yCenter] <= [$box yMax]} {
    set row [list [$box yMin] [$box yMax]]
  }
}
if {$row eq ""} {
  utl::error FLW 987 "trunk guide: no pin guide in the row of the port's buffer"
}

# Straight run
set m6 [[ord::get_db_tech] findLayer M6]
lassign $row row_low row_high
set span [odb::new_Rect [expr {$left - $gcell}] $row_low [expr {$right + $gcell}] $row_high]
odb::dbGuide_create $trunk $m6 $m6 $span 0
puts [format "trunk-guide: %s on M6 from x = %.2f to %.2f um, row %.2f to %.2f um" [$trunk getName] \
  [expr {[$span xMin] / 1000.0}] [expr {[$span xMax] / 1000.0}] [expr {$row_low / 1000.0}] [expr {$row_high / 1000.0}]]
