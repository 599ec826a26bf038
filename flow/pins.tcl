set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_edges {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x1 1e9
  set y1 1e9
  set x2 0
  set y2 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, double([$box xMin]) / $dbu)}]
    set y1 [expr {min($y1, double([$box yMin]) / $dbu)}]
    set x2 [expr {max($x2, double([$box xMax]) / $dbu)}]
    set y2 [expr {max($y2, double([$box yMax]) / $dbu)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

lassign [macro_edges fakeram_256x64] bank_x1 bank_y1 bank_x2 bank_y2
lassign [macro_edges fakeram7_64x256] pair_x1 pair_y1 pair_x2 pair_y2
set corner 2.0
set east_strip 27.0

# WEST
# The clock enters at mid height, where its trunk starts east to the corridor.
set mid [expr {$die_h / 2.0}]
set_io_pin_constraint -pin_names [ports_like {clk rst_n}] \
  -region [format "left:%.0f-%.0f" [expr {$mid - 3.0}] [expr {$mid + 3.0}]]
set_io_pin_constraint -pin_names [ports_like {smp_*}] \
  -region [format "left:%.0f-%.0f" $corner [expr {$die_h - $corner}]]

# EAST
set_io_pin_constraint -pin_names [ports_like {cor_*}] \
  -region [format "right:%.0f-%.0f" $corner [expr {$pair_y1 - $corner}]]

# NORTH
set_io_pin_constraint -pin_names [ports_like {apb_* pclk presetn}] \
  -region [format "top:%.0f-%.0f" [expr {max($corner, $bank_x1 - 10.0)}] $bank_x2]

# SOUTH
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] \
  -region [format "bottom:%.0f-%.0f" $bank_x2 [expr {$die_w - $east_strip}]]
