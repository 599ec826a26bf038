# CLOCK PATH REPORT
# Reads a routed layout with a SPEF at one corner and reports, in the
# functional mode:
# - the clock path of the latest port register and of the tree's latest
#   register, stage by stage from the clock port: each cell's delay, the wire
#   into the next stage, and the part (trunk, root, gate, branch, leaf) that
#   the stage belongs to;
# - each clock gate's branch: the arrival at the gate's clock pin and output,
#   its sinks, the latest and earliest sink and the levels below the gate;
# - each west port register's levels below the tap and how many of them are
#   buffers that drive one load only (delay chains);
# - the routed length of each trunk net.
# Inputs: LEFS, LIBS, DEF, SPEF, SDC (environment), WEST_PORTS, EAST_PORTS.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$::env(SPEF) eq ""} {
  puts "clock-paths: no SPEF given"
  exit 1
}
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The stages of a clock pin's path, from the pin up to the clock port: a list
# of {cell_name master input_pin output_pin}, latest first.
proc clock_stages {pin_name} {
  set stages {}
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set input [get_pins [get_full_name $cell]/CLK]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    lappend stages [list [get_full_name $cell] $master [get_full_name $input] [get_full_name $driver]]
    set pin $input
  }
  return [lreverse $stages]
}

proc part_of {cell master} {
  if {[string match clock_trunk_* $cell]} {
    return trunk
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match HB* $master] || [string match *DLY* $master]} {
    return "delay cell"
  }
  return buffer
}

proc fanout_of {output_pin} {
  set net [get_nets -of_objects [get_pins $output_pin]]
  return [llength [get_pins -of_objects $net -filter "direction == input"]]
}

proc report_path {title pin_name} {
  set sink [get_pins $pin_name]
  puts [format "clock-paths: %s %s at %.1f ps" $title $pin_name [arrival $sink]]
  set previous 0.0
  set port [lindex [get_ports clk] 0]
  set previous [arrival $port]
  set level 0
  set seen_gate 0
  foreach stage [clock_stages $pin_name] {
    lassign $stage cell master input output
    set in_arrival [arrival [get_pins $input]]
    set out_arrival [arrival [get_pins $output]]
    set part [part_of $cell $master]
    if {$part eq "gate"} {
      set seen_gate 1
    } elseif {$part eq "buffer"} {
      set part [expr {$seen_gate ? "branch buffer" : "free buffer"}]
    }
    puts [format "clock-paths:   L%-2d %-8.1f wire %6.1f  cell %6.1f  %-14s %-22s fanout %3d  %s" $level $out_arrival \
      [expr {$in_arrival - $previous}] [expr {$out_arrival - $in_arrival}] $part $master [fanout_of $output] $cell]
    set previous $out_arrival
    incr level
  }
  puts [format "clock-paths:   leaf wire %.1f ps into %s" [expr {[arrival $sink] - $previous}] $pin_name]
}

# REGISTERS
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_pins $pin
  }
}
set west [get_fanout -from [get_ports $::env(WEST_PORTS)] -endpoints_only -only_cells -flat]
set east [get_fanin -to [get_ports $::env(EAST_PORTS)] -startpoints_only -only_cells -flat]
set port_pins {}
set west_pins {}
foreach cell [concat $west $east] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend port_pins $pin
      if {[lsearch -exact $west $cell] >= 0} {
        lappend west_pins $pin
      }
    }
  }
}
proc latest_of {pins} {
  set latest -1e9
  set latest_pin ""
  foreach pin $pins {
    if {[arrival $pin] > $latest} {
      set latest [arrival $pin]
      set latest_pin [get_full_name $pin]
    }
  }
  return $latest_pin
}
puts [format "clock-paths: %d register clock pins, %d port registers (%d west)" [llength $register_pins] \
  [llength $port_pins] [llength $west_pins]]

# ALL REGISTERS
# Registers of the core clock; spare flops, whose clocks are tied, have none.
set earliest 1e9
set latest -1e9
set slew 0.0
set count 0
foreach pin $register_pins {
  set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {[lsearch -exact $names core_clk] < 0} {
    continue
  }
  incr count
  set time [arrival $pin]
  set earliest [expr {min($earliest, $time)}]
  set latest [expr {max($latest, $time)}]
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "clock-paths: %d core_clk registers %.1f to %.1f ps, skew %.1f ps, largest clock-pin slew %.1f ps" \
  $count $earliest $latest [expr {$latest - $earliest}] $slew]

report_path "latest port register" [latest_of $port_pins]
report_path "latest register" [latest_of $register_pins]

# GATES
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clk_pin [get_pins $name/CLK]
  set gclk_pin [get_pins $name/GCLK]
  set sinks {}
  set levels 0
  set queue [list [list [get_full_name $gclk_pin] 0]]
  while {[llength $queue] != 0} {
    set queue [lassign $queue item]
    lassign $item output depth
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $output]] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock] || [string match *CLK [get_full_name $load]] &&
          ![regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend sinks $load
        set levels [expr {max($levels, $depth)}]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list [get_full_name $out] [expr {$depth + 1}]]
        }
      }
    }
  }
  set latest -1e9
  set earliest 1e9
  foreach sink $sinks {
    set latest [expr {max($latest, [arrival $sink])}]
    set earliest [expr {min($earliest, [arrival $sink])}]
  }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock-paths: gate %-58s clk %6.1f gclk %6.1f sinks %4d at %6.1f to %6.1f levels %d at (%.1f, %.1f)" \
    $name [arrival $clk_pin] [arrival $gclk_pin] [llength $sinks] $earliest $latest $levels \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# WEST PORT REGISTERS
# Levels below the tap net (the trunk's last buffer) and buffers with one load.
foreach pin $west_pins {
  set levels 0
  set single 0
  set chain {}
  foreach stage [clock_stages [get_full_name $pin]] {
    lassign $stage cell master input output
    if {[string match clock_trunk_* $cell]} {
      continue
    }
    incr levels
    if {[fanout_of $output] == 1} {
      incr single
    }
    lappend chain "$master/[fanout_of $output]"
  }
  puts [format "clock-paths: west %-52s %6.1f ps, %d levels below the tap, %d with one load: %s" \
    [get_full_name $pin] [arrival $pin] $levels $single [join $chain " "]]
}

# TRUNK LENGTH
foreach net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]] && [$net getName] ne "clk"} {
    continue
  }
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  }
  puts [format "clock-paths: trunk net %s routed length %.1f um" [$net getName] $length]
}
