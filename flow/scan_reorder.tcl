# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours
# in a chain often hang on different leaves, and where the second one is
# clocked later its SI needs hold buffers. Once the tree is built, the flops
# between two fixed points of a chain are grouped by leaf. The groups are
# walked from the nearest one whose clock arrives no later than the current
# one, and the flops within a group from the nearest. A run at the head of a
# chain starts on the latest group. The chain ends, the
# lockups and the flops on either side of them, and chain membership stay.
set block [ord::get_db_block]
set placed_file $::env(PNR_OUT_DIR)/scan_chains_placed.txt
set chains_file $::env(PNR_OUT_DIR)/scan_chains.txt

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

proc distance {a b} {
  lassign [$a getLocation] x1 y1
  lassign [$b getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc walk_group {members from} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $members]} {incr index} {
      set d [distance $from [lindex $members $index]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set from [lindex $members $best]
    lappend order $from
    set members [lreplace $members $best $best]
  }
  return $order
}

proc group_centre {members} {
  set sx 0.0
  set sy 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

# A run of flops between two fixed items, reordered.
proc reorder_run {run start} {
  set groups [dict create]
  foreach inst $run {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set arrival [dict create]
  dict for {net members} $groups {
    dict set arrival $net [clock_arrival [lindex $members 0]]
  }
  set order {}
  set from $start
  set current_arrival [expr {$start eq "" ? 1e9 : [clock_arrival $start]}]
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance 1e18
    set fallback ""
    set fallback_distance 1e18
    dict for {net members} $groups {
      lassign [group_centre $members] cx cy
      if {$from eq ""} {
        set d [expr {-[dict get $arrival $net]}]
      } else {
        lassign [$from getLocation] fx fy
        set d [expr {abs($fx - $cx) + abs($fy - $cy)}]
      }
      if {[dict get $arrival $net] <= $current_arrival + $::env(SCAN_ORDER_SLACK) && $d < $best_distance} {
        set best $net
        set best_distance $d
      }
      if {$d < $fallback_distance} {
        set fallback $net
        set fallback_distance $d
      }
    }
    if {$best eq ""} {
      set best $fallback
    }
    set members [dict get $groups $best]
    set walked [walk_group $members [expr {$from eq "" ? [lindex $members 0] : $from}]]
    set order [concat $order $walked]
    set from [lindex $walked end]
    set current_arrival [dict get $arrival $best]
    dict unset groups $best
  }
  return $order
}

# CHAINS AS STITCHED
set items [dict create]
set file [open $placed_file]
gets $file header
while {[gets $file line] >= 0} {
  lassign $line chain position kind name clock
  dict lappend items $chain [list $kind $name $clock]
}
close $file

proc scan_net {item} {
  lassign $item kind name
  set inst [[ord::get_db_block] findInst $name]
  set pin [expr {$kind eq "lockup" ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

# True when net is target, or is driven from it through buffers and pairs of
# inverters that repair put in.
proc fed_by {net target} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $target && $inversions % 2 == 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [set master [[[$driver getInst] getMaster] getName]]]} {
      return 0
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The database must still hold the chains as stitched, or a second run of
# this stage would wire them from a stale order.
dict for {chain list} $items {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach item $list {
    lassign $item kind name
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SI"}]]
    if {![fed_by [$input getNet] $previous_net]} {
      utl::error FLW 932 "chain $chain: $name is not fed by its predecessor in $placed_file"
    }
    set previous_net [scan_net $item]
  }
}

set moved 0
set runs 0
set out [open $chains_file.new w]
puts $out $header
dict for {chain list} $items {
  # A flop is fixed when it is the chain's last or stands next to a lockup,
  # and the first as well where the stitch put the ends on ungated flops.
  set first_fixed [expr {[info exists ::env(SCAN_ENDS_UNGATED)] && $::env(SCAN_ENDS_UNGATED) eq "1"}]
  set fixed {}
  set count [llength $list]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $list $index] kind
    set next [expr {$index + 1 < $count ? [lindex [lindex $list [expr {$index + 1}]] 0] : "end"}]
    set previous [expr {$index > 0 ? [lindex [lindex $list [expr {$index - 1}]] 0] : "start"}]
    lappend fixed [expr {$kind ne "flop" || $next ne "flop" || $previous eq "lockup" || ($first_fixed && $previous eq "start")}]
  }

  set new_list {}
  set run {}
  for {set index 0} {$index <= $count} {incr index} {
    if {$index < $count && ![lindex $fixed $index]} {
      lappend run [lindex $list $index]
      continue
    }
    if {[llength $run] > 1} {
      set by_inst [dict create]
      foreach item $run {
        dict set by_inst [$block findInst [lindex $item 1]] $item
      }
      set start [expr {[llength $new_list] > 0 ? [$block findInst [lindex [lindex $new_list end] 1]] : ""}]
      set new_run [lmap inst [reorder_run [dict keys $by_inst] $start] {dict get $by_inst $inst}]
      foreach old $run new $new_run {
        if {[lindex $old 1] ne [lindex $new 1]} {
          incr moved
        }
      }
      set run $new_run
      incr runs
    }
    set new_list [concat $new_list $run]
    set run {}
    if {$index < $count} {
      lappend new_list [lindex $list $index]
    }
  }

  # RESTITCH
  # Only a flop whose predecessor changed is wired again, straight to the new
  # predecessor's QN. Buffers that repair put on the old scan nets are left
  # without loads and are taken out below.
  set old_previous [dict create]
  set previous_name ""
  foreach item $list {
    dict set old_previous [lindex $item 1] $previous_name
    set previous_name [lindex $item 1]
  }
  # The head of a chain keeps the port's input buffer, so it takes the net that
  # fed the old head.
  set head [$block findInst [lindex [lindex $list 0] 1]]
  set previous_net [[$head findITerm SI] getNet]
  set previous_name ""
  set position 0
  foreach item $new_list {
    lassign $item kind name clock
    set inst [$block findInst $name]
    if {[dict get $old_previous $name] ne $previous_name} {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous_net
    }
    set previous_name $name
    set previous_net [scan_net $item]
    puts $out "$chain $position $kind [$inst getName] $clock"
    incr position
  }
  # The port may sit behind buffers and inverter pairs that repair put on it.
  if {![fed_by [[$block findBTerm "scan_out\[$chain\]"] getNet] $previous_net]} {
    utl::error FLW 931 "chain $chain no longer ends on the flop that drives scan_out\[$chain\]"
  }
}
close $out
file rename -force $chains_file.new $chains_file

# UNLOADED BUFFERS
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $runs runs reordered by clock leaf, $moved flops moved, $removed buffers left without loads removed"
estimate_parasitics -placement
