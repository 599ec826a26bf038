source $::env(SCRIPTS_DIR)/load.tcl

# START LAYOUT
# The routed spare layout as a database, or CI's placed spare layout as a DEF.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[string match *.def $::env(METAL_IN)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(METAL_IN)
} else {
  read_db $::env(METAL_IN)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $::env(LAYER_PARASITICS_FILE)

# SPARES OF THE START
# Cluster, role and place of every spare from the spare insertion's list.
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
  if {[$block findInst $cell] eq "NULL"} {
    error "metal: spare $cell is not in the start layout"
  }
  lappend spares [list $cell $cluster $role $x $y]
}
close $file
puts "metal: [llength $spares] spares in the start layout"
set used {}

# REWRITES
# Each row names a pin to cut, the gate that drives it from then on and the
# nets that feed that gate, all found by flow/metal_eco.py in this netlist.
set rewrites [dict create]
set targets {}
set file [open $::env(METAL_REWRITES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  set target [lindex $fields 0]
  if {$target ni $targets} {
    lappend targets $target
  }
  dict lappend rewrites $target [lrange $fields 1 end]
}
close $file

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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_ports [$bterm getName]]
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
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Worst setup and hold slack of every path through the given nets and pins,
# read at the drivers of the nets, with the wires estimated from placement.
proc slacks {nets pins} {
  estimate_parasitics -placement
  set setup 1e9
  set hold 1e9
  foreach net $nets {
    lappend pins [driver_pin $net]
  }
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

proc spare_inputs {role} {
  switch $role {
    inv { return {A} }
    default { return {A B} }
  }
}

# EDITS
# An edit is the list of connections it changed, so that it can be undone.
proc apply_rewrite {target rewrite spare} {
  lassign $rewrite name pin old_name gate first second
  set iterm [[inst_of $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "metal: $name/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  set undo {}
  $iterm disconnect
  if {$gate eq "wire"} {
    $iterm connect [net_of $first]
    lappend undo [list $iterm $old_name]
    return [list $undo {} [list $first] $old_name]
  }
  set inst [inst_of [lindex $spare 0]]
  set sources [lrange [list $first $second] 0 [expr {[llength [spare_inputs $gate]] - 1}]]
  foreach input [spare_inputs $gate] source $sources {
    set spare_iterm [$inst findITerm $input]
    lappend undo [list $spare_iterm [[$spare_iterm getNet] getName]]
    $spare_iterm disconnect
    $spare_iterm connect [net_of $source]
  }
  set new_name [string map {. _ [ _ ] {}} "metal_$target"]
  set new_net [odb::dbNet_create $::block $new_name]
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  lappend undo [list $iterm $old_name]
  return [list $undo $new_name $sources $old_name]
}

proc undo_rewrite {edit} {
  lassign $edit undo new_name
  foreach entry [lreverse $undo] {
    lassign $entry iterm net_name
    $iterm disconnect
    $iterm connect [net_of $net_name]
  }
  if {$new_name ne ""} {
    set net [net_of $new_name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# CHOICE BY SLACK
# Every rewrite is tried with the nearest clusters that still hold a spare of
# its gate. The one whose worst path through the tapped, cut and new nets keeps
# the most setup slack wins. Within a picosecond, the estimate's own spread, a
# rewrite without a spare wins, then the one whose changed nets have fewer
# sinks to route again, then the shorter wire. A rewrite may not take hold at
# the fast corner below zero, nor lower it where it is below zero already (a
# placed layout before its clock tree).
proc better {key best} {
  if {abs([lindex $key 0] - [lindex $best 0]) > 1.0} {
    return [expr {[lindex $key 0] > [lindex $best 0]}]
  }
  foreach index {1 2 3} {
    if {[lindex $key $index] != [lindex $best $index]} {
      return [expr {[lindex $key $index] < [lindex $best $index]}]
    }
  }
  return 0
}

set clusters_tried $::env(METAL_CLUSTERS_TRIED)
set report [open $::env(METAL_CHOICE_OUT) w]
puts $report "# target\tinstance\tpin\tgate\tfirst\tsecond\tspare\tdistance_um\tsetup_before_ps\thold_before_ps\tsetup_after_ps\thold_after_ps"
set changes {}
foreach target $targets {
  set best {}

  # A rewrite by a wire alone keeps every spare for later fixes, so where one
  # exists the spare gates are not tried.
  set tried [dict get $rewrites $target]
  set wires [lsearch -all -inline -index 3 $tried wire]
  if {[llength $wires] > 0} {
    set tried $wires
  }
  foreach rewrite $tried {
    lassign $rewrite name pin old_name gate first second
    set nets [list $first $old_name]
    if {$second ne ""} {
      lappend nets $second
    }
    set flop_pin [get_pins [[inst_of $name] getName]/$pin]
    lassign [slacks [lmap n $nets {net_of $n}] [list $flop_pin]] setup_before hold_before
    set options {}
    if {$gate eq "wire"} {
      set options [list {}]
    } else {
      set here [centre [inst_of $name]]
      set ranked {}
      foreach spare $spares {
        lassign $spare cell cluster role x y
        if {$role ne $gate || $cell in $::used} {
          continue
        }
        lappend ranked [list [distance $here [list $x $y]] $spare]
      }
      set seen {}
      foreach entry [lsort -real -index 0 $ranked] {
        set cluster [lindex $entry 1 1]
        if {$cluster in $seen} {
          continue
        }
        lappend seen $cluster
        lappend options [lindex $entry 1]
        if {[llength $options] >= $clusters_tried} {
          break
        }
      }
    }
    foreach spare $options {
      set edit [apply_rewrite $target $rewrite $spare]
      set measured [lmap n $nets {net_of $n}]
      set new_name [lindex $edit 1]
      set length 0.0
      if {$new_name ne ""} {
        lappend measured [net_of $new_name]
        set length [distance [centre [inst_of $name]] [lrange $spare 3 4]]
      }
      lassign [slacks $measured [list $flop_pin]] setup hold
      undo_rewrite $edit
      set spare_name [expr {$spare eq "" ? "-" : [lindex $spare 0]}]
      puts $report [join [list $target $name $pin $gate $first $second $spare_name [format %.2f $length] \
        [format %.1f $setup_before] [format %.1f $hold_before] [format %.1f $setup] [format %.1f $hold]] \t]
      if {$hold < 0 && $hold < $hold_before} {
        continue
      }
      set rerouted_sinks 0
      foreach net_name [lsort -unique $nets] {
        incr rerouted_sinks [llength [sinks [net_of $net_name]]]
      }
      set key [list $setup [expr {$spare eq "" ? 0 : 1}] $rerouted_sinks $length]
      if {$best eq "" || [better $key [lindex $best 0]]} {
        set best [list $key $rewrite $spare $setup_before $hold_before $setup $hold]
      }
    }
  }
  if {$best eq ""} {
    error "metal: no rewrite of $target keeps hold"
  }
  lassign $best key rewrite spare setup_before hold_before setup hold
  set edit [apply_rewrite $target $rewrite $spare]
  if {$spare ne ""} {
    lappend used [lindex $spare 0]
  }
  lappend changes [list $target $rewrite $spare $edit]
  puts [format "metal: %s, cut %s/%s, %s of %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $target \
    [lindex $rewrite 0] [lindex $rewrite 1] \
    [expr {$spare eq "" ? "wire" : "[lindex $spare 0]"}] [join [lrange $rewrite 4 5] " "] \
    $setup_before $setup $hold_before $hold]
}
close $report

# LISTS OF THE CHANGE
# The spares used with each connection, and every net that changed with its
# sinks: start nets that keep a load are routed again, start nets left with
# their driver alone keep no wiring, and the new nets are routed. Each cut pin
# is listed with its start net and its new net.
set out [open $::env(METAL_USED_OUT) w]
puts $out "# spare\tcluster\tmaster\tpin\tnet"
set tie_nets {}
foreach change $changes {
  lassign $change target rewrite spare
  if {$spare eq ""} {
    continue
  }
  set inst [inst_of [lindex $spare 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    puts $out [join [list [$inst getName] [lindex $spare 1] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
  lappend tie_nets "spare_[lindex $spare 1]_tie"
}
close $out

set gained {}
set lost {}
set new {}
foreach change $changes {
  lassign $change target rewrite spare edit
  lassign $edit undo new_name sources old_name
  lappend lost $old_name
  foreach source $sources {
    lappend gained $source
  }
  if {$new_name ne ""} {
    lappend new $new_name
  }
}
set changed [lsort -unique [concat $gained $lost $tie_nets]]
set rerouted {}
set emptied {}
foreach name $changed {
  set net [net_of $name]
  if {[llength [sinks $net]] == 0} {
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
foreach name [lsort -unique $new] {
  puts $out [join [list new $name [join [sinks [net_of $name]] " "]] \t]
}
foreach change $changes {
  lassign $change target rewrite
  lassign $rewrite name pin old_name
  set iterm [[inst_of $name] findITerm $pin]
  puts $out [join [list cut $name/$pin "$old_name -> [[$iterm getNet] getName]"] \t]
}
close $out
set route [open $::env(METAL_ROUTE_LIST) w]
foreach name [concat $rerouted [lsort -unique $new]] {
  puts $route $name
}
close $route
puts "metal: [llength $used] spares used, [llength $rerouted] start nets rerouted, [llength $emptied] start nets emptied, [llength [lsort -unique $new]] new nets"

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
