source $::env(SCRIPTS_DIR)/load.tcl

# HOLD BUFFERS BY CLASS
# Reads a routed database with its extracted parasitics at each corner, finds
# the worst hold path through each hold buffer in one mode, and writes one line
# a buffer: the class of path that it fixes and its hold slack at each corner.
# hold_summary.py joins the functional and shift files into the tables of the
# run record.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  set ::env(SDC_TEST_FREE) 0
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return "-"
  }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

set out [open $::env(HOLD_OUT) w]
puts $out "buffer,master,area_um2,mode,class,startpoint,endpoint,start_clock,end_clock,[join [lmap c $::env(CORNERS) {string cat slack_ps_ $c}] ,]"
set cells [get_cells -quiet hold*]
if {[llength $cells] == 0} {
  puts "hold_classes: no hold buffers in $::env(HOLD_DB)"
}
set timed 0
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set inst [[ord::get_db_block] findInst $name]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / 1e6}]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set slacks {}
  set worst ""
  set worst_slack 1e9
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -through $input -path_delay min -scenes $corner -group_path_count 1]
    if {$path eq "" || [$path is_unconstrained]} {
      lappend slacks ""
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    lappend slacks [format %.1f $slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $out "$name,$master,[format %.4f $area],$mode,untimed,-,-,-,-,[join $slacks ,]"
    continue
  }
  incr timed
  set start [pin_name [$worst startpoint]]
  set end [pin_name [$worst pin]]
  set start_clock [clock_name [$worst startpoint_clock]]
  set end_clock [clock_name [$worst endpoint_clock]]
  if {$mode eq "shift"} {
    if {[string match */SI $end]} {
      set class "scan input"
    } elseif {$start_clock ne $end_clock} {
      set class "crossing in shift"
    } else {
      set class "other in shift"
    }
  } else {
    if {$start_clock ne $end_clock} {
      set class "functional crossing"
    } elseif {$end_clock eq "core_clk"} {
      set class "functional core_clk"
    } elseif {$end_clock eq "apb_clk"} {
      set class "functional apb_clk"
    } else {
      set class "functional other"
    }
  }
  puts $out "$name,$master,[format %.4f $area],$mode,$class,$start,$end,$start_clock,$end_clock,[join $slacks ,]"
}
close $out
puts "hold_classes: $mode, [llength $cells] hold buffers, $timed on a timed hold path, written to $::env(HOLD_OUT)"
