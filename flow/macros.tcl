set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set channel $::env(CHANNEL)
set track 0.048

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# CAPTURE BANK
# Two rows of two facing pairs, flush on the core's south edge. The pins of both
# masters sit on their west edge, so the west macro of a pair is mirrored.
set capture [macros_of fakeram_256x64]
if {[llength $capture] != 8} {
  utl::error FLW 901 "expected 8 fakeram_256x64 macros, found [llength $capture]"
}
lassign [size_of [lindex $capture 0]] w256 h256
set x0 [expr {$core_x1 + $::env(OUTLINE_WEST)}]
set columns [list \
  [list $x0 MY] \
  [list [expr {$x0 + $w256 + $channel}] R0] \
  [list [expr {$x0 + 2 * $w256 + $channel}] MY] \
  [list [expr {$x0 + 3 * $w256 + 2 * $channel}] R0]]
# The two bank rows stand four M4 tracks apart. Abutted, the lowest pin of
# each upper macro (rd_out[0], 0.048 um above its edge) broke M4 spacing to
# the obstruction of the macro below, and the router could not clear it.
set row_gap [expr {4 * $track}]
# The bank's origin is rounded up to the M4 track pitch, so that the pins of
# both bank rows land on tracks.
set bank_y [expr {ceil($core_y1 / $track - 1e-6) * $track}]
set index 0
foreach bank_row {0 1} {
  foreach column $columns {
    lassign $column x orient
    set inst [lindex $capture $index]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$bank_y + $bank_row * ($h256 + $row_gap)}]] \
      -orientation $orient -exact
    incr index
  }
}
set bank_east [expr {$x0 + 4 * $w256 + 2 * $channel}]
set bank_north [expr {$bank_y + 2 * $h256 + $row_gap}]

# COEFFICIENT PAIR
# Flush on the core's north and east edges, with the foreground store to the
# west. The y origin is rounded down to the M4 track pitch so that the pins land
# on tracks, which leaves at most one pitch to the core's north edge.
set coef [macros_of fakeram7_64x256]
if {[llength $coef] != 2} {
  utl::error FLW 902 "expected 2 fakeram7_64x256 macros, found [llength $coef]"
}
set foreground {}
foreach inst $coef {
  if {[string match -nocase *fg* [$inst getName]]} {
    set foreground $inst
  }
}
if {$foreground eq ""} {
  set foreground [lindex $coef 0]
}
set background [lindex [lsearch -all -inline -not $coef $foreground] 0]
lassign [size_of $foreground] w64 h64
set pair_y [expr {floor(($core_y2 - $h64) / $track) * $track}]
set pair_west [expr {$core_x2 - 2 * $w64 - $channel}]
place_macro -macro_name [$foreground getName] -location [list $pair_west $pair_y] -orientation MY -exact
place_macro -macro_name [$background getName] -location [list [expr {$core_x2 - $w64}] $pair_y] \
  -orientation R0 -exact

foreach inst [concat $capture $coef] {
  $inst setPlacementStatus FIRM
}

puts [format "macros: capture bank x %.3f to %.3f, y %.3f to %.3f; coefficient pair x %.3f to %.3f, y %.3f to %.3f" \
  $x0 $bank_east $bank_y $bank_north $pair_west $core_x2 $pair_y [expr {$pair_y + $h64}]]
puts [format "macros: corridor x %.3f to %.3f (%.3f um)" $bank_east $pair_west [expr {$pair_west - $bank_east}]]

# CHANNEL MOUTHS
# Soft blockages keep global placement from filling the open end of each
# channel, where the write and read buses turn into it.
set mouth 6.0
set mouths [list \
  [list [expr {$x0 + $w256}] $bank_north [expr {$x0 + $w256 + $channel}] [expr {$bank_north + $mouth}]] \
  [list [expr {$x0 + 3 * $w256 + $channel}] $bank_north [expr {$x0 + 3 * $w256 + 2 * $channel}] [expr {$bank_north + $mouth}]] \
  [list [expr {$pair_west + $w64}] [expr {$pair_y - $mouth}] [expr {$pair_west + $w64 + $channel}] $pair_y]]
foreach box $mouths {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
