# Gives the instances of a flat netlist (master and pin nets) and its ports by direction.
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file

  set instances [dict create]
  set ports [dict create]
  set statement ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {$statement eq "" && ![regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s+\(} $line]} {
      continue
    }
    append statement " " $line
    if {![string match "*);" [string trimright $line]]} {
      continue
    }
    regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\((.*)\);\s*$} $statement -> master instance body
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s()]+)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set instances $instance [list $master $pins]
    set statement ""
  }
  return [list $instances $ports]
}

# Output pins of the kit cells; macro buses are not read.
proc is_output_pin {pin} {
  return [expr {$pin in {Y QN Q GCLK L H CON SN}}]
}
