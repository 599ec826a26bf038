set failures 0
proc fail {message} {
  incr ::failures
  puts "views: FAIL $message"
}

# NETLIST
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_CHECK_LIBS) {
  read_liberty $lib
}
if {[catch {read_verilog $::env(VIEW_NETLIST); link_design ale_top} message]} {
  fail "netlist: $message"
  exit 1
}
set netlist_pins {}
foreach port [get_ports *] {
  dict set netlist_pins [get_full_name $port] [get_property $port direction]
}
puts "views: netlist has [dict size $netlist_pins] ports and [llength [get_cells *]] instances"

# PARASITICS
# Every driver with a load must be annotated. Unused outputs (adders, the upper
# half of the coefficient SRAM rows, spare ties) have no wires, and extraction
# leaves them out.
foreach spef $::env(VIEW_SPEFS) {
  if {[catch {read_spef $spef} message]} {
    fail "[file tail $spef]: $message"
    continue
  }
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr missing
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    } else {
      incr unloaded
    }
  }
  if {$missing > 0} {
    fail "[file tail $spef]: $missing loaded nets without parasitics"
  } else {
    puts "views: [file tail $spef] annotates every loaded net ($unloaded unloaded outputs left out)"
  }
}

# SCAN DEFINITION
set scan_file [open $::env(VIEW_SCAN)]
gets $scan_file
set chains {}
set unknown 0
while {[gets $scan_file line] >= 0} {
  lassign $line chain position kind instance clock
  dict incr chains $chain
  if {[get_cells -quiet $instance] eq ""} {
    incr unknown
  }
}
close $scan_file
if {$unknown} {
  fail "scan definition: $unknown elements not in the netlist"
}
puts "views: scan definition has [dict size $chains] chains of [join [dict values $chains] {, }] elements"

# CONSTRAINTS
foreach sdc $::env(VIEW_SDCS) {
  if {[catch {read_sdc $sdc} message]} {
    fail "[file tail $sdc]: $message"
  } else {
    puts "views: [file tail $sdc] reads on the final netlist, [llength [all_clocks]] clocks"
  }
}

# ABSTRACT
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  fail "[file tail $::env(VIEW_LEF)]: $message"
  exit 1
}
set master [[ord::get_db] findMaster ale_top]
if {$master eq "NULL"} {
  fail "[file tail $::env(VIEW_LEF)]: no macro ale_top"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "views: abstract %.3f x %.3f um" $width $height]
lassign $::env(VIEW_DIE) die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "abstract size differs from the die, $die_width x $die_height um"
}

set lef_pins {}
set supply_pins {}
set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set box [$mterm getBBox]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name $mterm
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {$x1 < 0.001} {
    set side west
  } elseif {$x2 > $width - 0.001} {
    set side east
  } elseif {$y1 < 0.001} {
    set side south
  } elseif {$y2 > $height - 0.001} {
    set side north
  } else {
    fail "abstract: pin $name is not on an edge"
    continue
  }
  dict lappend sides "$side [join $layers +]" $name
}
foreach key [lsort [dict keys $sides]] {
  puts "views: [llength [dict get $sides $key]] pins on the $key"
}

# SUPPLY PINS
# VDD and VSS may be pins only on the M9 straps under their own bump columns,
# so that the top can feed the block nowhere else. The columns come from the
# flow's bump settings and the die, derived as the power grid derives them,
# with VDD on the westmost column. Each strap must run under every bump row.
set settings {}
if {[catch {open $::env(VIEW_FLOW_CONFIG)} config]} {
  fail "supply pins: cannot read the flow settings: $config"
} else {
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+)?(BUMP_[A-Z_]+)\s*\??=\s*(\S+)\s*$} $line -> setting value]} {
      dict set settings $setting $value
    }
  }
  close $config
}
set bumps_known 1
foreach setting {BUMP_PITCH BUMP_SIZE BUMP_STRAPS} {
  if {![dict exists $settings $setting]} {
    fail "supply pins: $setting is not in the flow settings, so the bump array is unknown"
    set bumps_known 0
  }
}

if {$bumps_known} {
  set pitch [dict get $settings BUMP_PITCH]
  set landing [dict get $settings BUMP_SIZE]
  set straps [dict get $settings BUMP_STRAPS]
  set columns [expr {int(floor(($die_width - $landing) / $pitch)) + 1}]
  set first_column [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
  set rows [expr {int(floor(($die_height - $landing) / $pitch)) + 1}]
  set first_row [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
  set south [expr {$first_row - $landing / 2.0}]
  set north [expr {$first_row + ($rows - 1) * $pitch + $landing / 2.0}]
  set tolerance 0.001

  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $net]} {
      fail "abstract: no supply pin $net"
      continue
    }
    set mterm [dict get $supply_pins $net]
    if {[$mterm getSigType] ne $use || [$mterm getIoType] ne "INOUT"} {
      fail "abstract: $net is USE [$mterm getSigType] DIRECTION [$mterm getIoType], not USE $use DIRECTION INOUT"
    }

    set carried {}
    set shapes 0
    set stray {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr shapes
        set layer [[$shape getTechLayer] getName]
        set x1 [expr {double([$shape xMin]) / $dbu}]
        set y1 [expr {double([$shape yMin]) / $dbu}]
        set x2 [expr {double([$shape xMax]) / $dbu}]
        set y2 [expr {double([$shape yMax]) / $dbu}]
        set where [format "(%.3f %.3f) (%.3f %.3f)" $x1 $y1 $x2 $y2]
        if {$layer ne "M9"} {
          dict lappend stray $layer $where
          continue
        }
        set column [expr {int(round((($x1 + $x2) / 2.0 - $first_column) / $pitch))}]
        set centre [expr {$first_column + $column * $pitch}]
        if {$column < 0 || $column >= $columns || ($column % 2 == 0) != ($net eq "VDD")
            || $x1 < $centre - $landing / 2.0 - $tolerance || $x2 > $centre + $landing / 2.0 + $tolerance} {
          fail "abstract: $net pin shape on M9 at $where lies under no $net bump"
          continue
        }
        if {$y1 > $south + $tolerance || $y2 < $north - $tolerance} {
          fail [format "abstract: %s strap at %s does not span the bump rows from y = %.3f to %.3f" $net $where $south $north]
        }
        dict incr carried $column
      }
    }

    dict for {layer places} $stray {
      set count [expr {[llength $places] == 1 ? "1 shape" : "[llength $places] shapes"}]
      fail "abstract: $net pin shape on $layer at [lindex $places 0], away from the bumps ($count on $layer)"
    }

    set centres {}
    for {set column [expr {$net eq "VDD" ? 0 : 1}]} {$column < $columns} {incr column 2} {
      set centre [expr {$first_column + $column * $pitch}]
      lappend centres [format %.2f $centre]
      set count [expr {[dict exists $carried $column] ? [dict get $carried $column] : 0}]
      if {$count != $straps} {
        fail [format "abstract: %s column at x = %.2f has %d pin straps on M9, %d expected" $net $centre $count $straps]
      }
    }
    puts "views: supply pin $net (USE $use) has $shapes shapes, for $straps M9 straps under each $net column at x = [join $centres {, }] um"
  }
}
foreach name [dict keys $supply_pins] {
  if {$name ni {VDD VSS}} {
    fail "abstract: supply pin $name, where only VDD and VSS are expected"
  }
}

# Supply metal below M9 is no pin, so the obstructions must close every
# routing layer over the whole die.
set closed {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
      && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
    lappend closed [[$obstruction getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $closed} {
    fail "abstract: $layer is not obstructed over the whole die"
  }
}

# TIMING MODELS
set models {}
foreach lib $::env(VIEW_MODEL_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "[file tail $lib]: $message"
    continue
  }
  set library [file rootname [file tail $lib]]
  set cells [get_lib_cells -quiet $library/ale_top]
  if {![llength $cells]} {
    fail "[file tail $lib]: no cell ale_top"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $library/ale_top/*] {
    if {[$pin is_bus]} {
      continue
    }
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  dict set models $library $pins
  puts "views: [file tail $lib] has [dict size $pins] pins"
}

# PIN AGREEMENT
proc compare {label reference other} {
  foreach name [dict keys $reference] {
    if {![dict exists $other $name]} {
      fail "$label lacks $name"
    } elseif {[dict get $other $name] ne [dict get $reference $name]} {
      fail "$label has $name as [dict get $other $name], the netlist as [dict get $reference $name]"
    }
  }
  foreach name [dict keys $other] {
    if {![dict exists $reference $name]} {
      fail "$label has $name, which the netlist lacks"
    }
  }
}
compare abstract $netlist_pins $lef_pins
dict for {library pins} $models {
  compare $library $netlist_pins $pins
}

if {$failures} {
  puts "views: $failures problems"
  exit 1
}
puts "views: netlist, abstract and [dict size $models] timing models agree on [dict size $netlist_pins] pins"
