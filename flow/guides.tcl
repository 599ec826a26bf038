set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc macro_box {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {1e9 1e9 0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set b [$inst getBBox]
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, double([$b xMin]) / $dbu)}] [expr {min($y1, double([$b yMin]) / $dbu)}] \
        [expr {max($x2, double([$b xMax]) / $dbu)}] [expr {max($y2, double([$b yMax]) / $dbu)}]]
    }
  }
  return $box
}

lassign [macro_box fakeram_256x64] bank_x1 bank_y1 bank_x2 bank_y2
lassign [macro_box fakeram7_64x256] pair_x1 pair_y1 pair_x2 pair_y2
set east_strip 27.0

# UNIT REGIONS
# These are starting regions, not fences. Each unit begins spread over its
# region and global placement then moves every cell freely.
set north_west [list $bank_x1 $bank_y2 $bank_x2 $die_h]
set regions [dict create \
  u_ingest [list 0 0 $bank_x1 $die_h] \
  u_capture $north_west \
  u_npll $north_west \
  u_apb $north_west \
  u_regs $north_west \
  u_apb_rst $north_west \
  u_lms [list $bank_x2 $pair_y1 $pair_x1 $die_h] \
  u_conv [list $bank_x2 $pair_y1 $pair_x1 $die_h] \
  u_coef [list $pair_x1 [expr {$pair_y1 - 12.0}] $die_w $pair_y1] \
  u_corrector [list $bank_x2 0 [expr {$die_w - $east_strip}] $pair_y1] \
  u_core_rst [list 0 [expr {$die_h / 2.0 - 10.0}] $bank_x1 [expr {$die_h / 2.0 + 10.0}]]]
set die_box [list 0 0 $die_w $die_h]

# UNIT OF EACH CELL
# Synthesis keeps the unit in register and macro names only. Every other cell
# takes the unit that most of its neighbours on small nets already have.
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $regions $unit]} {
    dict set unit_of $inst $unit
  } else {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set still {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit_of $inst $best
  }
  set unnamed $still
}

# SEED
expr {srand(7)}
set seeded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set unit other
  set box $die_box
  if {[dict exists $unit_of $inst]} {
    set unit [dict get $unit_of $inst]
    set box [dict get $regions $unit]
  }
  lassign $box x1 y1 x2 y2
  set x [expr {$x1 + rand() * ($x2 - $x1 - double([$master getWidth]) / $dbu)}]
  set y [expr {$y1 + rand() * ($y2 - $y1 - double([$master getHeight]) / $dbu)}]
  $inst setLocation [expr {round(max($x, 0) * $dbu)}] [expr {round(max($y, 0) * $dbu)}]
  $inst setPlacementStatus PLACED
  dict incr seeded $unit
}
dict for {unit count} $seeded {
  puts [format "guides: %-12s %6d cells seeded in %s" $unit $count \
    [expr {[dict exists $regions $unit] ? [dict get $regions $unit] : $die_box}]]
}
