source $::env(SCRIPTS_DIR)/load.tcl

# TIMING GATE AFTER THE LAST REPAIR
# One session a mode on the routed design's own extraction, read for each
# corner. Setup, which holds the one-period bounds of the crossings as well,
# must keep ROUTE_SETUP_FLOOR, and hold must be met, in both modes at both
# corners; otherwise the flow stops before the finish.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_IN)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  set ::env(SDC_TEST_FREE) 0
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
# A bad input whose new cells are not routed takes GATE_ALLOW_FAULTS=1.
if {[info exists ::env(GATE_ALLOW_FAULTS)] && $::env(GATE_ALLOW_FAULTS) eq "1"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set spef $::env(RESULTS_DIR)/5_5_gate_$mode.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set faults 0
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  set verdict ok
  if {$setup < $::env(ROUTE_SETUP_FLOOR) || $hold < 0} {
    set verdict FAIL
    incr faults
    report_checks -path_delay [expr {$setup < $::env(ROUTE_SETUP_FLOOR) ? "max" : "min"}] -scenes $corner \
      -group_path_count 3 -format end -digits 1
  }
  puts [format "gate: %s at %s, setup %.1f ps (floor %s), hold %.1f ps, %s" $mode $corner $setup \
    $::env(ROUTE_SETUP_FLOOR) $hold $verdict]
}
# GATE ENABLES
# The clock-gating check at each gate's enable, reported at the slow corner
# for the record; setup above already holds it to the floor.
if {$mode eq "func"} {
  set enable_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set name [string map {[ \\[ ] \\]} [$inst getName]]
      lappend enable_pins {*}[get_pins -quiet $name/ENA]
    }
  }
  set paths [find_timing_paths -to $enable_pins -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 1 -sort_by_slack]
  if {[llength $enable_pins] == 0 || [llength $paths] == 0} {
    puts "gate: gate enables, no path found, FAIL"
    incr faults
  } else {
    set path [lindex $paths 0]
    puts [format "gate: gate enables, %d, worst setup %.1f ps at %s, %s" [llength $enable_pins] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]] [lindex $::env(CORNERS) 0]]
  }
}

# PORT REGISTERS
# With PORT_GATE_MAX and PORT_GATE_SKEW set (ps), the functional session also
# times the clock at the port registers (the latest arrival, which is the
# slow corner's), and the flow
# stops where the latest arrives after PORT_GATE_MAX or the spread exceeds
# PORT_GATE_SKEW. With PORT_GATE_REPORT=1, for a level whose miss stands
# listed after three attempts, it reports the miss and goes on.
if {$mode eq "func" && [info exists ::env(PORT_GATE_MAX)] && $::env(PORT_GATE_MAX) ne ""} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach pin [port_register_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_name [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_name [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$count == 0 || $latest > $::env(PORT_GATE_MAX) || $skew > $::env(PORT_GATE_SKEW)} {
    set verdict FAIL
    if {[info exists ::env(PORT_GATE_REPORT)] && $::env(PORT_GATE_REPORT) eq "1" && $count > 0} {
      set verdict "over, reported alone (PORT_GATE_REPORT)"
    } else {
      incr faults
    }
  }
  puts [format "gate: port registers, %d, insertion %.1f to %.1f ps (limit %s), skew %.1f ps (limit %s), latest %s, %s" \
    $count $earliest $latest $::env(PORT_GATE_MAX) $skew $::env(PORT_GATE_SKEW) $latest_name $verdict]
}

file delete $spef
if {$faults > 0} {
  utl::error FLW 961 "timing gate: $mode misses the setup floor, hold or the port-register clock ($faults fault(s))"
}
