set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# The SDC propagates its clocks only once it is told that the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# PARASITICS
# Without a SPEF the wires are estimated from the placement, so the figures are estimates.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set failures 0

# PORT REGISTERS
if {$mode eq "func"} {
  set west [get_fanout -from [get_ports $::env(WEST_PORTS)] -endpoints_only -only_cells -flat]
  set east [get_fanin -to [get_ports $::env(EAST_PORTS)] -startpoints_only -only_cells -flat]
  set pins {}
  foreach cell [concat $west $east] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "port-clock $corner: no registers found at the west and east ports"
    exit 1
  }

  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]

  # Before the tree is built every clock pin hangs on the port net itself.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set sinks 0
      foreach net [get_nets -quiet -of_objects $source] {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load is_register_clock]} {
            incr sinks
          }
        }
      }
      if {$sinks > 16} {
        puts "port-clock $corner: no clock tree, [get_full_name $source] drives $sinks clock pins itself"
      }
    }
  }
  puts [format "port-clock $corner: %d port registers, insertion %.1f to %.1f ps, skew %.1f ps (parasitics %s)" \
    [llength $pins] $earliest $latest $skew $parasitics]
  puts "port-clock $corner: earliest $earliest_pin, latest $latest_pin"
  if {$skew > $::env(SKEW_PS) || $latest > $::env(INSERTION_PS)} {
    puts "port-clock $corner: over the targets of $::env(SKEW_PS) ps skew and $::env(INSERTION_PS) ps insertion"
    incr failures
  }
}

# CLOCK SLEW
# Only an SDC that limits clock-path slew asks for this. The tree is walked from each
# clock source through buffers, inverters, gates and muxes down to the clock pins.
set limit ""
foreach sdc $::env(SDC) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      foreach word $arguments {
        if {[string is double -strict $word]} {
          set limit $word
        }
      }
    }
  }
  close $file
}

if {$limit ne ""} {
  set seen [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue $source
    }
  }
  set over 0
  set worst 0.0
  set worst_pin ""
  while {[llength $queue] != 0} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 5} {
        puts [format "port-clock $corner $mode: slew %.1f ps at %s, over %s" $slew $name $limit]
      }
    }

    # Drivers lead to their loads; a tree cell's inputs lead to its outputs.
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend queue $load
        }
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG|MUX|CK)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue $output
      }
    }
  }
  puts [format "port-clock $corner $mode: clock slew up to %.1f ps at %s over %d tree pins, limit %s ps" \
    $worst $worst_pin [dict size $seen] $limit]
  if {$over != 0} {
    puts "port-clock $corner $mode: $over clock tree pins over the slew limit"
    incr failures
  }
} else {
  puts "port-clock $corner $mode: the SDC sets no clock-path slew limit"
}

exit [expr {$failures != 0}]
