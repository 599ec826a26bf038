source $::env(SCRIPTS_DIR)/load.tcl

# START LAYOUT
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[string match *.def $::env(METAL_IN)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(METAL_IN)
} else {
  read_db $::env(METAL_IN)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $::env(LAYER_PARASITICS_FILE)

proc um {value} { return [expr {double($value) / $::dbu}] }

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  error "metal: net [$net getName] has no driver"
}

proc sinks {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [lsort $names]
}

# SPARES OF THE START
set spares {}
set file [open $::env(METAL_SPARES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line cluster kind vt anchor_x anchor_y cell master x y
  if {![regexp {^spare_[a-z0-9]+_([a-z]+)[0-9]+$} $cell -> role]} {
    error "metal: unread spare name $cell"
  }
  inst_of $cell
  lappend spares [list $cell $cluster $role $x $y]
}
close $file
puts "metal: [llength $spares] spares in the start layout"

# PLAN
# Gates in the order given, each on the nearest free spare of its kind to the
# instance named, then the pins moved to the new nets.
set gates {}
set cuts {}
set file [open $::env(METAL_PLAN)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate { lappend gates [lrange $fields 1 end] }
    cut { lappend cuts [lrange $fields 1 end] }
    default { error "metal: unread plan row $line" }
  }
}
close $file

# Worst setup and hold slack at the cut pins and through the tapped nets, with
# the wires estimated from placement.
proc slacks {pins} {
  estimate_parasitics -placement
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set max [get_property [get_pins $pin] slack_max]
    set min [get_property [get_pins $pin] slack_min]
    if {$max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

set cut_pins [lmap cut $cuts {string cat [[inst_of [lindex $cut 0]] getName] / [lindex $cut 1]}]
set tapped {}
foreach gate $gates {
  foreach source [lrange $gate 2 3] {
    if {$source ne "-" && $source ni [lmap entry $gates {lindex $entry 0}]} {
      lappend tapped [driver_pin [net_of $source]]
    }
  }
}
set timed [lsort -unique [concat $cut_pins $tapped]]
lassign [slacks $timed] setup_before hold_before

# EDITS
set used {}
set new_nets {}
set gained {}
set lost {}
foreach gate $gates {
  lassign $gate name role first second near
  set here [centre [inst_of $near]]
  set best ""
  foreach spare $spares {
    lassign $spare cell cluster kind x y
    if {$kind ne $role || $cell in [lmap entry $used {lindex $entry 0}]} {
      continue
    }
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $role for $name"
  }
  lassign $best distance spare
  set inst [inst_of [lindex $spare 0]]

  # The flow holds spares and their tie nets from repair; a metal change
  # takes them over.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set inputs [expr {$role eq "inv" ? {A} : {A B}}]
  set sources [lrange [list $first $second] 0 [expr {[llength $inputs] - 1}]]
  foreach input $inputs source $sources {
    set iterm [$inst findITerm $input]
    $iterm disconnect
    $iterm connect [net_of $source]
    if {$source ni $new_nets} {
      lappend gained $source
    }
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  lappend new_nets $name
  lappend used [list [lindex $spare 0] [lindex $spare 1] $name $distance]
  puts [format "metal: %s = %s(%s) on %s of cluster %s, %.2f um from %s" $name $role [join $sources ", "] \
    [lindex $spare 0] [lindex $spare 1] $distance $near]
}
foreach cut $cuts {
  lassign $cut name pin old_name new_name
  set iterm [[inst_of $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "metal: $name/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect [net_of $new_name]
  lappend lost $old_name
}

lassign [slacks $timed] setup_after hold_after
puts [format "metal: at the cut pins and through the tapped nets setup %.1f -> %.1f ps, hold %.1f -> %.1f ps (placement estimate)" \
  $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < 0} {
  error "metal: the change takes hold below zero"
}

# LISTS OF THE CHANGE
set out [open $::env(METAL_USED_OUT) w]
puts $out "# spare\tcluster\tmaster\tpin\tnet"
set tie_nets {}
foreach entry $used {
  lassign $entry cell cluster
  set inst [inst_of $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    puts $out [join [list $cell $cluster [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
  lappend tie_nets "spare_${cluster}_tie"
}
close $out

set changed [lsort -unique [concat $gained $lost $tie_nets]]
set rerouted {}
set emptied {}
foreach name $changed {
  if {[llength [sinks [net_of $name]]] == 0} {
    lappend emptied $name
  } else {
    lappend rerouted $name
  }
}
set out [open $::env(METAL_NETS_OUT) w]
puts $out "# kind\tnet\tsinks"
foreach name $rerouted {
  puts $out [join [list rerouted $name [join [sinks [net_of $name]] " "]] \t]
}
foreach name $emptied {
  puts $out [join [list emptied $name -] \t]
}
foreach name $new_nets {
  puts $out [join [list new $name [join [sinks [net_of $name]] " "]] \t]
}
foreach cut $cuts {
  lassign $cut name pin old_name new_name
  puts $out [join [list cut $name/$pin "$old_name -> $new_name"] \t]
}
close $out
set route [open $::env(METAL_ROUTE_LIST) w]
foreach name [concat $rerouted $new_nets] {
  puts $route $name
}
close $route
puts "metal: [llength $used] spares used, [llength $rerouted] start nets rerouted, [llength $emptied] start nets emptied, [llength $new_nets] new nets"

# START WIRING OF THE CHANGED NETS
# Deleted whole, so that no wire is left on a pin that moved to another net.
set deleted 0
foreach name $changed {
  set wire [[net_of $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr deleted
  }
}
puts "metal: start wiring deleted on $deleted nets"

write_def $::env(METAL_DEF_OUT)
write_verilog $::env(METAL_NETLIST_OUT) -remove_cells [find_physical_only_masters]
