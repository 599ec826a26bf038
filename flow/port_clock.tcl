# PORT REGISTER CLOCK
# The port budgets count from the clock at the port registers, so the latest
# of them must arrive within PORT_CLOCK_MAX and all within PORT_CLOCK_SKEW of
# each other (ps, slow corner, placement estimate). Where the tree hangs some
# of them on a slower or a faster branch, a clock buffer on the latest one's
# path is sized up, or one on the earliest one's path sized down, a step at a
# time, taking the step that brings both figures in most, until they are met
# or no step helps. The trunk is left as it is.
set ::ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}

set ::port_clock_pins {}
set west [get_fanout -from [get_ports {smp_valid smp_data[*] smp_trig}] -endpoints_only -only_cells -flat]
set east [get_fanin -to [get_ports {cor_valid cor_data[*]}] -startpoints_only -only_cells -flat]
foreach cell [concat $west $east] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend ::port_clock_pins $pin
    }
  }
}
if {[llength $::port_clock_pins] == 0} {
  utl::error FLW 951 "no port registers found for PORT_CLOCK_MAX"
}

proc port_window {} {
  set earliest 1e9
  set latest -1e9
  set latest_pin {}
  set earliest_pin {}
  foreach pin $::port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  return [list $latest $earliest $latest_pin $earliest_pin]
}

# Clock buffers from the register's leaf up to the trunk.
proc clock_path_buffers {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

# A step is judged by how far the latest port register and the spread of
# them all stand over their targets.
proc excess {latest earliest} {
  return [expr {max($latest - $::port_target, 0.0) + max($latest - $earliest - $::port_skew, 0.0)}]
}

set ::port_target $::env(PORT_CLOCK_MAX)
set ::port_skew $::env(PORT_CLOCK_SKEW)
lassign [port_window] latest earliest latest_pin earliest_pin
puts [format "port clock: %d port registers, %.1f to %.1f ps before sizing, latest %s" \
  [llength $::port_clock_pins] $earliest $latest [get_full_name $latest_pin]]
set steps 0
while {[excess $latest $earliest] > 0.0 && $steps < 32} {
  set best {}
  set best_excess [expr {[excess $latest $earliest] - 0.2}]
  # A buffer on the latest register's path one size up, or on the earliest
  # one's path one size down.
  set trials {}
  foreach buffer [clock_path_buffers $latest_pin] {
    lappend trials [list $buffer 1]
  }
  foreach buffer [clock_path_buffers $earliest_pin] {
    lappend trials [list $buffer -1]
  }
  foreach trial $trials {
    lassign $trial buffer step
    set master [[$buffer getMaster] getName]
    set size [lsearch -exact $::ladder $master]
    set other [lindex $::ladder [expr {$size + $step}]]
    if {$size < 0 || $other eq ""} {
      continue
    }
    replace_cell [$buffer getName] $other
    lassign [port_window] trial_latest trial_earliest
    replace_cell [$buffer getName] $master
    if {[excess $trial_latest $trial_earliest] < $best_excess} {
      set best [list $buffer $master $other $trial_latest $trial_earliest]
      set best_excess [excess $trial_latest $trial_earliest]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best buffer master other trial_latest trial_earliest
  replace_cell [$buffer getName] $other
  puts [format "port clock: %s from %s to %s, %.1f to %.1f ps" [$buffer getName] $master $other \
    $trial_earliest $trial_latest]
  lassign [port_window] latest earliest latest_pin earliest_pin
  incr steps
}
puts [format "port clock: %.1f to %.1f ps after %d steps, targets %s ps latest and %s ps apart" \
  $earliest $latest $steps $::port_target $::port_skew]
