# PORT REGISTERS AND THEIR CLOCK CELLS
# The registers behind the west sample ports and ahead of the east corrected
# ports, as port_clock.tcl finds them, and the clock cells from each of them
# up to the trunk. Needs the design's SDC read.
proc port_register_insts {} {
  set block [ord::get_db_block]
  set west [get_fanout -from [get_ports {smp_valid smp_data[*] smp_trig}] -endpoints_only -only_cells -flat]
  set east [get_fanin -to [get_ports {cor_valid cor_data[*]}] -startpoints_only -only_cells -flat]
  set insts {}
  foreach cell [concat $west $east] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

# Their clock pins, as timing objects.
proc port_register_clock_pins {} {
  set west [get_fanout -from [get_ports {smp_valid smp_data[*] smp_trig}] -endpoints_only -only_cells -flat]
  set east [get_fanin -to [get_ports {cor_valid cor_data[*]}] -startpoints_only -only_cells -flat]
  set pins {}
  foreach cell [concat $west $east] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_clock_cells {} {
  set cells {}
  foreach inst [port_register_insts] {
    lappend cells $inst
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match clock_trunk_* [$cell getName]]} {
        break
      }
      lappend cells $cell
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -unique $cells]
}

# Holds them (dont_touch) and returns those that were not held already.
proc hold_port_clock_cells {} {
  set held {}
  foreach cell [port_clock_cells] {
    if {![$cell isDoNotTouch]} {
      $cell setDoNotTouch 1
      lappend held $cell
    }
  }
  return $held
}
