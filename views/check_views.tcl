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
    if {"M9" ni $layers} {
      fail "abstract: $name has no M9 shape"
    }
    puts "views: supply pin $name on [join $layers {, }]"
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
