source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
source $::env(LAYER_PARASITICS_FILE)

# EXTRACTED PARASITICS
# One extraction serves both corners, as the platform's rules hold one model.
# Nets that an earlier session of this stage added, or that a functional ECO
# changed, have no wires yet, and are estimated from their placement.
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
set released [expr {[info exists ::env(ECO_RELEASED)] && $::env(ECO_RELEASED) == 1}]
if {$mode eq "func" && !$released} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
}
set spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_report {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s at %s, setup %.1f ps, hold %.1f ps" $when $::env(TIMING_MODE) $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
eco_report before

# STARTING POINT
# The first session lists every instance as routed, with its master, place and
# nets. The routing session compares against it.
set block [ord::get_db_block]
set base $::env(RESULTS_DIR)/5_4_eco_base.txt
if {$mode eq "func"} {
  set out [open $base w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  close $out
}
set known [dict create]
set file [open $base]
while {[gets $file line] >= 0} {
  dict set known [lindex $line 0] [lindex $line 1]
}
close $file

# On a released layout every released cell stays as it is, and repair may
# only add cells or change those that the ECO added. The functional ECO lists
# the released cells before its netlist change.
set keep {}
if {$released} {
  set file [open $::env(RESULTS_DIR)/5_4_eco_released.txt]
  while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex $line 0]]
    if {$inst ne "NULL"} {
      lappend keep $inst
      $inst setDoNotTouch 1
    }
  }
  close $file
}

# With PORT_CLOCK_HOLD=1 the port registers and the clock cells on their
# paths are held as well, so that repair keeps their insertion.
if {[info exists ::env(PORT_CLOCK_HOLD)] && $::env(PORT_CLOCK_HOLD) eq "1"} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set port_held [hold_port_clock_cells]
  puts "eco: $mode, [llength $port_held] port registers and clock cells on their paths held"
  lappend keep {*}$port_held
}

# REPAIR
# Only what misses is repaired. Hold keeps ECO_HOLD_MARGIN in hand for the
# difference between this extraction and sign-off's, and setup ECO_SETUP_MARGIN
# (none unless set). Cells are not moved, so
# the clock tree and the routed neighbours stay as they are.
remove_fillers
repair_design
repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}] -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(HOLD_REPAIR_OPTIONS)

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that kept its master is locked, so that legalisation moves only
# the new and resized ones.
set status [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name] && [dict get $known $name] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement
puts "eco: $mode, $changed cells new or resized since routing"

# New and resized nets keep no parasitics until they are routed, so this report
# is read with that in mind.
eco_report after
foreach inst $keep {
  $inst setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
