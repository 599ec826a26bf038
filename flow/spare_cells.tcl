# START DATABASE
# No cell of the design moves, changes or goes. Fillers under a new cell are
# removed, and on a routed design (SPARE_ROUTED=1) the gaps are filled again.
# Without SPARE_IN the script works on the design of the step that sources it,
# at global level, as the placement of a new layout does.
if {[info exists ::env(SPARE_IN)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(SPARE_IN)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set routed [expr {[info exists ::env(SPARE_ROUTED)] && $::env(SPARE_ROUTED) eq "1"}]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "spare: setting $name is missing"
  }
  return $::env($name)
}

set reach [um [setting SPARE_COVER]]
set max_load [setting SPARE_MAX_LOAD]
set search [um [setting SPARE_SEARCH]]
set channel_max [um [setting SPARE_CHANNEL_MAX]]
set channel_pitch [setting SPARE_CHANNEL_PITCH]
set site_half_height [um [setting SPARE_SITE_HALF_HEIGHT]]
set site_margin [um [setting SPARE_SITE_MARGIN]]
set port_margin [um [setting SPARE_PORT_MARGIN]]
set trunk_margin [um [setting SPARE_TRUNK_MARGIN]]
set register_radius [um [setting SPARE_UNIT_RADIUS]]
set grid_step [um [setting SPARE_GRID]]
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [um $halo_x]
set halo_y [um $halo_y]

# ROWS
# Rows are cut by the macros into segments; each gets its own list of taken
# spans.
set rows [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set core [$block getCoreArea]
puts [format "spare: %d rows of %.3f um, sites of %.3f um" [llength $row_ys] [to_um $row_height] [to_um $site_width]]

# MACROS, HALOS AND CHANNELS
# A channel is the gap between two macros that face each other across at most
# SPARE_CHANNEL_MAX; gaps of one macro row that stand above each other are one
# channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gaps {}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$gap > [um 1.0] && $gap <= $channel_max && $y1 > $y0} {
      lappend gaps [list $ax1 $y0 $bx0 $y1]
    }
  }
}
set gaps [lsort -integer -index 1 [lsort -integer -index 0 $gaps]]
set channels {}
foreach gap $gaps {
  set merged 0
  set index 0
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    lassign $gap gx0 gy0 gx1 gy1
    if {$cx0 == $gx0 && $cx1 == $gx1 && $gy0 <= $cy1 + [um 1.0] && $gy1 >= $cy0 - [um 1.0]} {
      lset channels $index [list $cx0 [expr {min($cy0, $gy0)}] $cx1 [expr {max($cy1, $gy1)}]]
      set merged 1
      break
    }
    incr index
  }
  if {!$merged} {
    lappend channels $gap
  }
}
set channels [lsort -integer -index 0 $channels]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  puts [format "spare: channel x %.3f to %.3f, y %.3f to %.3f" [to_um $x0] [to_um $x1] [to_um $y0] [to_um $y1]]
}

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    if {[in_box $x $y $channel]} {
      return $index
    }
    incr index
  }
  return -1
}

# CHANNEL SITES
# Each channel holds sites about every SPARE_CHANNEL_PITCH um along its
# length, in its middle, SPARE_SITE_MARGIN clear of each macro's pin edge.
set sites {}
set channel_index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set length [to_um [expr {$y1 - $y0}]]
  set count [expr {max(1, round($length / $channel_pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    set yc [expr {$y0 + round(($i + 0.5) * ($y1 - $y0) / double($count))}]
    lappend sites [list $channel_index [expr {$x0 + $site_margin}] [expr {$yc - $site_half_height}] \
      [expr {$x1 - $site_margin}] [expr {$yc + $site_half_height}]]
  }
  incr channel_index
}

# CELLS OF THE DESIGN
# Fillers give way to spares; every other cell keeps its span. Macros take
# their halo with them.
set taken [dict create]
foreach y $row_ys {
  dict set taken $y {}
}
proc take {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y >= $y1} {
      break
    }
    if {$y + $::row_height > $y0} {
      dict lappend ::taken $y [list $x0 $x1]
    }
  }
}
set logic {}
set registers {}
set fillers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isFiller]} {
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    continue
  }
  if {[$master isBlock]} {
    take [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    continue
  }
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set xc [expr {([$box xMin] + [$box xMax]) / 2}]
  set yc [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $xc $yc [channel_of $xc $yc]]
  if {[$master isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    lappend registers [list $xc $yc [lindex [split $name .] 0]]
  }
}
puts "spare: [llength $logic] logic cells, [llength $registers] registers, [llength $macros] macros"

# WIRES BELOW M2
# On a routed design, wire and vias that reach pins on M1 stay where they are:
# no spare goes over them.
# Released M2 wires over a row leave fewer tracks by which the router can
# reach a spare's pins: each is noted in the row under it, by the height of
# its track, in bins of one micron along the row.
array set m2_bin {}
set m2_shapes 0
set bin_um [um 1.0]
proc note_m2 {x0 y0 x1 y1} {
  set yc [expr {($y0 + $y1) / 2}]
  foreach y $::row_ys {
    if {$yc > $y + $::rail_band && $yc < $y + $::row_height - $::rail_band} {
      for {set b [expr {$x0 / $::bin_um}]} {$b <= $x1 / $::bin_um} {incr b} {
        lappend ::m2_bin($y,$b) [list $x0 $x1 $yc $y0 $y1]
      }
      return
    }
  }
}
# Tracks over a span that carry no released M2 wire.
proc free_tracks {y x0 x1} {
  set used {}
  for {set b [expr {$x0 / $::bin_um}]} {$b <= $x1 / $::bin_um} {incr b} {
    if {[info exists ::m2_bin($y,$b)]} {
      foreach shape $::m2_bin($y,$b) {
        lassign $shape s0 s1 yc
        if {$s0 < $x1 && $s1 > $x0} {
          lappend used $yc
        }
      }
    }
  }
  return [expr {$::row_tracks - [llength [lsort -unique $used]]}]
}
# A master's own M2 shapes (pins and obstructions), which must not meet a
# released M2 wire: as boxes from the cell's origin for each orientation.
proc master_m2 {master} {
  if {[info exists ::m2_of([$master getName])]} {
    return $::m2_of([$master getName])
  }
  set boxes {}
  set geometry [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set geometry [concat $geometry [$mpin getGeometry]]
    }
  }
  set height [$master getHeight]
  foreach box $geometry {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::m2_of([$master getName]) $boxes
  return $boxes
}
proc m2_clash {master x y orient} {
  set pad $::m2_spacing
  set height [$master getHeight]
  foreach box [master_m2 $master] {
    lassign $box bx0 by0 bx1 by1
    if {$orient eq "MX"} {
      set y0 [expr {$y + $height - $by1}]
      set y1 [expr {$y + $height - $by0}]
    } else {
      set y0 [expr {$y + $by0}]
      set y1 [expr {$y + $by1}]
    }
    set x0 [expr {$x + $bx0 - $pad}]
    set x1 [expr {$x + $bx1 + $pad}]
    set y0 [expr {$y0 - $pad}]
    set y1 [expr {$y1 + $pad}]
    for {set b [expr {$x0 / $::bin_um}]} {$b <= $x1 / $::bin_um} {incr b} {
      if {![info exists ::m2_bin($y,$b)]} {
        continue
      }
      foreach shape $::m2_bin($y,$b) {
        lassign $shape s0 s1 yc sy0 sy1
        if {$s0 < $x1 && $s1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}
set m2_spacing [um 0.036]
set rail_band_early [um [setting SPARE_RAIL_BAND]]

# A signal pin of a spare needs SPARE_PIN_TRACKS M2 tracks across it that no
# released M2 wire covers within SPARE_TRACK_PAD of the pin: the ways in for
# the tie net's vias.
proc master_pins {master} {
  if {[info exists ::pins_of([$master getName])]} {
    return $::pins_of([$master getName])
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend pins [$mterm getName] $boxes
  }
  set ::pins_of([$master getName]) $pins
  return $pins
}
proc pin_access {master x y orient} {
  set height [$master getHeight]
  foreach {pin boxes} [master_pins $master] {
    set free {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$orient eq "MX"} {
        set y0 [expr {$y + $height - $by1}]
        set y1 [expr {$y + $height - $by0}]
      } else {
        set y0 [expr {$y + $by0}]
        set y1 [expr {$y + $by1}]
      }
      set x0 [expr {$x + $bx0 - $::track_pad}]
      set x1 [expr {$x + $bx1 + $::track_pad}]
      foreach track $::m2_tracks {
        set ty [expr {$y + $track}]
        if {$ty < $y0 || $ty > $y1} {
          continue
        }
        set used 0
        for {set b [expr {$x0 / $::bin_um}]} {$b <= $x1 / $::bin_um && !$used} {incr b} {
          if {[info exists ::m2_bin($y,$b)]} {
            foreach shape $::m2_bin($y,$b) {
              lassign $shape s0 s1 yc sy0 sy1
              if {$s0 < $x1 && $s1 > $x0 && $sy0 <= $ty && $sy1 >= $ty} {
                set used 1
                break
              }
            }
          }
        }
        if {!$used} {
          lappend free $ty
        }
      }
    }
    if {[llength [lsort -unique $free]] < $::pin_tracks} {
      return 0
    }
  }
  return 1
}
set pin_tracks [setting SPARE_PIN_TRACKS]
# M2 tracks inside a row, from the design's track grid, as offsets from the
# row's foot.
set m2_layer [[$db getTech] findLayer M2]
set grid [$block findTrackGrid $m2_layer]
set first_row [lindex $row_ys 0]
set m2_tracks {}
foreach ty [$grid getGridY] {
  set offset [expr {$ty - $first_row}]
  if {$offset > $rail_band_early && $offset < $row_height - $rail_band_early} {
    lappend m2_tracks $offset
  }
}
if {[llength $m2_tracks] == 0} {
  error "spare: no M2 tracks found inside a row"
}
puts "spare: M2 tracks inside a row at [lmap o $m2_tracks {to_um $o}] um"
set rail_band [um [setting SPARE_RAIL_BAND]]
set rail_band_early $rail_band
set row_tracks [setting SPARE_ROW_TRACKS]
set min_tracks [setting SPARE_MIN_TRACKS]
set track_pad [um [setting SPARE_TRACK_PAD]]
if {$routed} {
  set m1 [[$db getTech] findLayer M1]
  set m2 [[$db getTech] findLayer M2]
  set v1 [[$db getTech] findLayer V1]
  set spacing [um [setting SPARE_VIA_PAD]]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
      set low 0
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"} {
          set low 1
        }
      } elseif {[$shape getTechLayer] eq $m1} {
        set low 1
      }
      if {$low} {
        take [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
          [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]
        incr shapes
      } elseif {![$shape isVia] && [$shape getTechLayer] eq $m2} {
        note_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr m2_shapes
      }
    }
  }
  puts "spare: $shapes wire shapes on M1 and V1 kept clear, $m2_shapes on M2 counted by track"
}

# PORT REGISTERS AND CLOCK TRUNK
# A port register's row is closed to spares within SPARE_PORT_MARGIN of it.
# The trunk's wires, from the clock port to the last trunk buffer, are closed
# with SPARE_TRUNK_MARGIN around them; the tree below the trunk is not.
set closed {}
foreach {edge ports pins} [list west [setting SPARE_WEST_PORTS] from east [setting SPARE_EAST_PORTS] to] {
  if {$pins eq "from"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
  }
  set boxes {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "spare: no port registers found at the $edge ports"
  }
  foreach box $boxes {
    set closed_box [list [expr {[$box xMin] - $port_margin}] [$box yMin] [expr {[$box xMax] + $port_margin}] [$box yMax]]
    take {*}$closed_box
    lappend closed $closed_box
  }
  puts "spare: [llength $boxes] $edge port registers, their rows closed within [to_um $port_margin] um of each"
}
# Each wire shape of the trunk's nets, or before routing the line between
# their pins, is closed with the margin around it.
proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  } else {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend boxes [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  }
  return $boxes
}
set trunk_boxes 0
foreach inst [$block getInsts] {
  if {![string match [setting SPARE_TRUNK_CELLS] [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    foreach box [net_boxes $net] {
      lassign $box bx0 by0 bx1 by1
      set tb [list [expr {$bx0 - $trunk_margin}] [expr {$by0 - $trunk_margin}] \
        [expr {$bx1 + $trunk_margin}] [expr {$by1 + $trunk_margin}]]
      take {*}$tb
      lappend closed $tb
      incr trunk_boxes
      if {[expr {$bx1 - $bx0}] > [um 2] || [expr {$by1 - $by0}] > [um 2]} {
        puts [format "spare: trunk wire x %.2f to %.2f, y %.2f to %.2f" [to_um $bx0] [to_um $bx1] [to_um $by0] [to_um $by1]]
      }
    }
  }
}
if {$trunk_boxes == 0} {
  if {$routed} {
    error "spare: no clock trunk found by [setting SPARE_TRUNK_CELLS]"
  }
  # Before the clock tree the trunk is not built, so nothing is closed for it.
  puts "spare: no clock trunk yet, nothing closed for it"
}
puts "spare: clock trunk closed over $trunk_boxes wire shapes"

# Spans taken in each row, sorted and merged.
proc merge_row {y} {
  set spans [lsort -integer -index 0 [dict get $::taken $y]]
  set merged {}
  foreach span $spans {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  dict set ::taken $y $merged
}
foreach y $row_ys {
  merge_row $y
}

# FULL CLUSTERS
# A grid of candidate points over the open rows; points are chosen greedily
# until every logic cell outside the channels is within SPARE_COVER of one, and
# a cluster is split while it serves more than SPARE_MAX_LOAD cells.
set open_cells {}
foreach cell $logic {
  lassign $cell x y channel
  if {$channel < 0} {
    lappend open_cells [list $x $y]
  }
}
proc closed_at {x y} {
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {[in_box $x $y [list [expr {$x0 - $::halo_x - $::search}] [expr {$y0 - $::halo_y - $::search}] \
      [expr {$x1 + $::halo_x + $::search}] [expr {$y1 + $::halo_y + $::search}]]]} {
      return 1
    }
  }
  foreach box $::closed {
    if {[in_box $x $y $box]} {
      return 1
    }
  }
  return [expr {[channel_of $x $y] >= 0}]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells are counted in bins of the grid step. A candidate's gain counts the
# bins whose centres lie within its reach; the cells that it takes are then
# marked exactly, and points are chosen until no cell is left.
set x_base [$core xMin]
set y_base [$core yMin]
set candidates {}
for {set x [expr {$x_base + $grid_step / 2}]} {$x < [$core xMax]} {incr x $grid_step} {
  for {set y [expr {$y_base + $grid_step / 2}]} {$y < [$core yMax]} {incr y $grid_step} {
    if {![closed_at $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spare: [llength $candidates] candidate points on a [to_um $grid_step] um grid"

array set bin_count {}
array set bin_cells {}
set k 0
foreach cell $open_cells {
  lassign $cell x y
  set key [expr {($x - $x_base) / $grid_step}],[expr {($y - $y_base) / $grid_step}]
  lappend bin_cells($key) $k
  set covered($k) 0
  incr k
}
foreach key [array names bin_cells] {
  set bin_count($key) [llength $bin_cells($key)]
}
# A bin's cells lie within one grid step (Manhattan) of the bin's centre,
# and a candidate stands at a bin's centre.
set r_bins [expr {$reach / $grid_step + 1}]
set offsets {}
for {set i [expr {-$r_bins}]} {$i <= $r_bins} {incr i} {
  for {set j [expr {-$r_bins}]} {$j <= $r_bins} {incr j} {
    set d [expr {(abs($i) + abs($j)) * $grid_step}]
    if {$d <= $reach + $grid_step} {
      lappend offsets $i $j [expr {$d + $grid_step <= $reach}]
    }
  }
}
# Bins wholly within reach count whole; bins on the border count their
# uncovered cells one by one.
proc coverage {point} {
  lassign $point px py
  set bx [expr {($px - $::x_base) / $::grid_step}]
  set by [expr {($py - $::y_base) / $::grid_step}]
  set count 0
  foreach {i j inner} $::offsets {
    set key [expr {$bx + $i}],[expr {$by + $j}]
    if {![info exists ::bin_count($key)] || $::bin_count($key) == 0} {
      continue
    }
    if {$inner} {
      incr count $::bin_count($key)
    } else {
      foreach k $::bin_cells($key) {
        if {!$::covered($k)} {
          lassign [lindex $::open_cells $k] x y
          if {abs($x - $px) + abs($y - $py) <= $::reach} {
            incr count
          }
        }
      }
    }
  }
  return $count
}
set c 0
foreach point $candidates {
  set gain($c) [coverage $point]
  incr c
}
set left [llength $open_cells]
set anchors {}
set near [expr {2 * $reach + 2 * $grid_step}]
while {$left > 0} {
  set best -1
  set best_count 0
  for {set c 0} {$c < [llength $candidates]} {incr c} {
    if {$gain($c) > $best_count} {
      set best $c
      set best_count $gain($c)
    }
  }
  if {$best < 0} {
    # What the bins leave is taken by the candidate nearest each cell.
    set best_d -1
    for {set k 0} {$k < [llength $open_cells]} {incr k} {
      if {!$covered($k)} {
        set cell [lindex $open_cells $k]
        set c 0
        foreach point $candidates {
          set d [manhattan $cell $point]
          if {$best_d < 0 || $d < $best_d} {
            set best $c
            set best_d $d
          }
          incr c
        }
        break
      }
    }
    if {$best_d > $reach} {
      error "spare: a logic cell is [to_um $best_d] um from the nearest candidate point"
    }
  }
  # A point is taken once; one whose gain the bins overstated, so that it
  # reaches no cell left, is dropped.
  set point [lindex $candidates $best]
  set used($best) 1
  set gain($best) 0
  set before $left
  lassign $point px py
  set bx [expr {($px - $x_base) / $grid_step}]
  set by [expr {($py - $y_base) / $grid_step}]
  set r [expr {$reach / $grid_step + 1}]
  for {set i [expr {-$r}]} {$i <= $r} {incr i} {
    for {set j [expr {-$r}]} {$j <= $r} {incr j} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![info exists bin_cells($key)]} {
        continue
      }
      foreach k $bin_cells($key) {
        if {!$covered($k) && [manhattan [lindex $open_cells $k] $point] <= $reach} {
          set covered($k) 1
          incr bin_count($key) -1
          incr left -1
        }
      }
    }
  }
  if {$left < $before} {
    lappend anchors $point
  }
  set c 0
  foreach other $candidates {
    if {![info exists used($c)] && [manhattan $other $point] <= $near} {
      set gain($c) [coverage $other]
    }
    incr c
  }
}
puts "spare: [llength $anchors] clusters reach every open logic cell within [to_um $reach] um"

# A cluster whose cells all lie within reach of another is dropped, the one
# taken last first.
set pruned 1
while {$pruned} {
  set pruned 0
  for {set a [expr {[llength $anchors] - 1}]} {$a >= 0} {incr a -1} {
    set others [lreplace $anchors $a $a]
    set needed 0
    foreach cell $open_cells {
      if {[manhattan $cell [lindex $anchors $a]] > $reach} {
        continue
      }
      set reached 0
      foreach other $others {
        if {[manhattan $cell $other] <= $reach} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set anchors $others
      set pruned 1
      break
    }
  }
}
puts "spare: [llength $anchors] clusters after dropping those that others cover"

proc assign {anchors} {
  global members
  array unset members
  for {set a 0} {$a < [llength $anchors]} {incr a} {
    set members($a) {}
  }
  set k 0
  foreach cell $::open_cells {
    lassign $cell x y
    set best 0
    set best_d -1
    set a 0
    foreach anchor $anchors {
      set d [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$best_d < 0 || $d < $best_d} {
        set best $a
        set best_d $d
      }
      incr a
    }
    lappend members($best) $k
    incr k
  }
}
assign $anchors
while {1} {
  set heaviest -1
  set load 0
  for {set a 0} {$a < [llength $anchors]} {incr a} {
    if {[llength $members($a)] > $load} {
      set heaviest $a
      set load [llength $members($a)]
    }
  }
  if {$load <= $max_load} {
    break
  }
  # The candidate that takes the most of the heaviest cluster's cells.
  set home [lindex $anchors $heaviest]
  set best -1
  set best_count 0
  set c 0
  foreach point $candidates {
    set d [manhattan $point $home]
    if {$d <= $reach && $d >= 2 * $grid_step} {
      set count 0
      foreach k $members($heaviest) {
        set cell [lindex $open_cells $k]
        if {[manhattan $cell $point] < [manhattan $cell $home]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $c
        set best_count $count
      }
    }
    incr c
  }
  if {$best < 0} {
    error "spare: a cluster of $load cells cannot be split"
  }
  lappend anchors [lindex $candidates $best]
  assign $anchors
}
puts "spare: [llength $anchors] full clusters after splitting those above $max_load cells"

# CLUSTER CONTENT AND THRESHOLD VOLTAGE
# The flop is LVT in every cluster. Gates are LVT where most registers within
# SPARE_UNIT_RADIUS belong to the units of SPARE_LVT_UNITS, RVT elsewhere.
proc vt_at {point} {
  set fast 0
  set other 0
  foreach register $::registers {
    lassign $register x y unit
    if {[manhattan [list $x $y] $point] <= $::register_radius} {
      if {[lsearch -exact [setting SPARE_LVT_UNITS] $unit] >= 0} {
        incr fast
      } else {
        incr other
      }
    }
  }
  return [expr {$fast > $other ? "L" : "R"}]
}

# Clusters are named in order of x, then y: f01, f02, ... and c1, c2, ...
set anchors [lsort -integer -index 1 $anchors]
set anchors [lsort -integer -index 0 $anchors]
set clusters {}
set n 1
foreach anchor $anchors {
  lappend clusters [list [format f%02d $n] full $anchor [vt_at $anchor] {}]
  incr n
}
set n 1
foreach site $sites {
  lassign $site channel x0 y0 x1 y1
  set anchor [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend clusters [list c$n channel $anchor [vt_at $anchor] [list $x0 $y0 $x1 $y1]]
  incr n
}

# PLACING A CELL
# The free span nearest the anchor, on a site of its row, in rows within
# SPARE_SEARCH of it (and inside its box, for a channel site). Fillers under
# the new cell are removed.
proc free_spans {y lo hi} {
  set spans {}
  foreach segment [dict get $::rows $y] {
    lassign $segment s0 s1 orient
    set a [expr {max($s0, $lo)}]
    set b [expr {min($s1, $hi)}]
    foreach taken [dict get $::taken $y] {
      lassign $taken t0 t1
      if {$t1 <= $a} {
        continue
      }
      if {$t0 >= $b} {
        break
      }
      if {$t0 > $a} {
        lappend spans [list $a $t0 $s0 $orient]
      }
      set a [expr {max($a, $t1)}]
    }
    if {$b > $a} {
      lappend spans [list $a $b $s0 $orient]
    }
  }
  return $spans
}

# A full cluster's cell that finds no place within SPARE_SEARCH looks again in
# a window twice, then three times as wide; a channel cell keeps to its site.
proc place_cell {name master anchor box} {
  foreach scale {1 2 3} {
    set inst [place_cell_within $name $master $anchor $box $scale]
    if {$inst ne "" || $box ne ""} {
      break
    }
  }
  if {$inst eq ""} {
    lassign $anchor ax ay
    error "spare: no free site for $name near ([to_um $ax], [to_um $ay])"
  }
  return $inst
}

proc place_cell_within {name master anchor box scale} {
  lassign $anchor ax ay
  set width [$master getWidth]
  if {$box eq ""} {
    set reach [expr {$scale * $::search}]
    set lo [expr {$ax - $reach}]
    set hi [expr {$ax + $reach}]
    set ylo [expr {$ay - $reach}]
    set yhi [expr {$ay + $reach}]
  } else {
    lassign $box lo ylo hi yhi
  }
  set best {}
  set best_cost -1
  foreach y $::row_ys {
    if {$y < $ylo || $y + $::row_height > $yhi} {
      continue
    }
    foreach span [free_spans $y $lo $hi] {
      lassign $span a b s0 orient
      # Site-aligned places that fit in the span, nearest the anchor.
      set first [expr {$s0 + (($a - $s0 + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$s0 + (($b - $width - $s0) / $::site_width) * $::site_width}]
      if {$last < $first} {
        continue
      }
      # On a routed design a place needs SPARE_MIN_TRACKS free M2 tracks
      # over the cell and SPARE_TRACK_PAD on each side; among those the
      # nearest wins.
      set want [expr {$ax - $width / 2}]
      set x [expr {$s0 + round(double($want - $s0) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set tries [list $x]
      if {$::routed} {
        set step [expr {4 * $::site_width}]
        for {set d $step} {$x - $d >= $first || $x + $d <= $last} {incr d $step} {
          if {$x - $d >= $first} { lappend tries [expr {$x - $d}] }
          if {$x + $d <= $last} { lappend tries [expr {$x + $d}] }
        }
      }
      foreach x $tries {
        set cost [expr {abs($x + $width / 2 - $ax) + abs($y + $::row_height / 2 - $ay)}]
        if {$best_cost >= 0 && $cost >= $best_cost} {
          continue
        }
        if {$::routed && [free_tracks $y [expr {$x - $::track_pad}] [expr {$x + $width + $::track_pad}]] < $::min_tracks} {
          continue
        }
        if {$::routed && [m2_clash $master $x $y $orient]} {
          continue
        }
        if {$::routed && ![pin_access $master $x $y $orient]} {
          continue
        }
        set best [list $x $y $orient]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best x y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  merge_row $y
  if {[dict exists $::fillers $y]} {
    set kept {}
    foreach filler [dict get $::fillers $y] {
      lassign $filler f0 f1 finst
      if {$f0 < $x + $width && $f1 > $x} {
        odb::dbInst_destroy $finst
        incr ::fillers_removed
      } else {
        lappend kept $filler
      }
    }
    dict set ::fillers $y $kept
  }
  return $inst
}

# INSERTION
set vdd [$block findNet [setting SPARE_POWER_NET]]
set vss [$block findNet [setting SPARE_GROUND_NET]]
set fillers_removed 0
set added 0
set full_centres {}
set channel_centres {}
set report [open $::env(SPARE_REPORT) w]
puts $report "# cluster kind vt anchor_x anchor_y cell master x y"
foreach cluster $clusters {
  lassign $cluster id kind anchor vt box
  set content [setting [expr {$kind eq "full" ? "SPARE_FULL" : "SPARE_CHANNEL"}]]
  set counts [dict create]
  set insts {}
  set tie_inst ""
  foreach entry $content {
    lassign [split $entry :] base role
    set cell_vt [expr {$role eq "flop" ? "L" : $vt}]
    set master [$db findMaster ${base}_ASAP7_75t_$cell_vt]
    if {$master eq "NULL"} {
      error "spare: no master ${base}_ASAP7_75t_$cell_vt"
    }
    set n [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    dict set counts $role [expr {$n + 1}]
    set inst [place_cell spare_${id}_$role$n $master $anchor $box]
    lappend insts $inst
    if {$role eq "tie"} {
      set tie_inst $inst
    }
    incr added
  }
  if {$tie_inst eq ""} {
    error "spare: cluster $id has no tie cell"
  }
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
  if {$kind eq "full"} {
    lappend full_centres $centre
  } else {
    lappend channel_centres [list $centre [channel_of {*}$centre]]
  }
  # One tie net a cluster holds every input, clock and scan pins included.
  set tie [odb::dbNet_create $block spare_${id}_tie]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getSigType] {
        POWER { $iterm connect $vdd }
        GROUND { $iterm connect $vss }
        default {
          if {$inst eq $tie_inst && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie
          } elseif {$inst ne $tie_inst && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie
          }
        }
      }
    }
    set loc [$inst getLocation]
    puts $report [format "%s %s %s %.3f %.3f %s %s %.3f %.3f" $id $kind $vt [to_um [lindex $anchor 0]] \
      [to_um [lindex $anchor 1]] [$inst getName] [[$inst getMaster] getName] [to_um [lindex $loc 0]] [to_um [lindex $loc 1]]]
  }
}
close $report

# REACH
# The distance from each logic cell to its nearest cluster, as the spare check
# will measure it, from the centre of the cluster's cells.
set worst_open 0
set worst_channel 0
foreach cell $logic {
  lassign $cell x y channel
  set nearest -1
  if {$channel < 0} {
    foreach centre $full_centres {
      set d [manhattan [list $x $y] $centre]
      if {$nearest < 0 || $d < $nearest} { set nearest $d }
    }
    set worst_open [expr {max($worst_open, $nearest)}]
  } else {
    foreach entry $channel_centres {
      lassign $entry centre home
      if {$home == $channel} {
        set d [manhattan [list $x $y] $centre]
        if {$nearest < 0 || $d < $nearest} { set nearest $d }
      }
    }
    set worst_channel [expr {max($worst_channel, $nearest)}]
  }
}
puts [format "spare: %d cells in %d full and %d channel clusters, %d fillers removed" $added \
  [llength $full_centres] [llength $channel_centres] $fillers_removed]
puts [format "spare: farthest open logic cell %.2f um from a full cluster, channel logic %.2f um from a channel cluster" \
  [to_um $worst_open] [to_um $worst_channel]]

# FILL
# A routed design gets its fillers back around the spares. A placed design
# has none yet, and is not legal before detailed placement.
if {$routed} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
if {[info exists ::env(SPARE_OUT)]} {
  write_def $::env(SPARE_OUT)
}
if {[info exists ::env(SPARE_NETLIST_OUT)]} {
  write_verilog $::env(SPARE_NETLIST_OUT) -remove_cells [find_physical_only_masters]
}
