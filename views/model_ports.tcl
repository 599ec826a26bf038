# PORT FIGURES
# Each figure is a time at the port, counted from the clock edge at the clock
# port, so it does not depend on the input or output delay that started the
# path: the latest and earliest data arrival that an input accepts, and the
# latest and earliest arrival that an output gives, launched at time zero. A
# path under a set_max_delay bound is marked as such, since its check ignores
# clock latency.
proc write_port_figures {file_name} {
  set out [open $file_name w]
  set clock_ports {}
  foreach clock [all_clocks] {
    puts $out [join [list clock [get_name $clock] [get_property $clock period]] \t]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net]]
    }
    puts $out [join [list port $name $direction $loads] \t]

    foreach clock [all_clocks] {
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -to $clock -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set slack [$end slack]
        if {$direction eq "input"} {
          set arrival [[[$end path] start_path] arrival]
          set figure [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
          set check [expr {$side eq "max" ? "setup" : "hold"}]
        } else {
          set figure [$end data_arrival_time]
          set check [expr {$side eq "max" ? "output_max" : "output_min"}]
        }
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        puts $out [join [list figure $name [get_name $clock] $check \
          [format %.2f [expr {$figure * 1e12}]] [format %.2f [expr {$slack * 1e12}]] $kind] \t]
      }
    }
  }
  close $out
}
