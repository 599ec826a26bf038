set out_dir $::env(OUT_DIR)
set scale $::env(SCALE)
set supply $::env(SUPPLY)
file mkdir $out_dir

# DESIGN AT THE TYPICAL CORNER
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# PARASITICS
# The layer resistances feed the grid solver too, so they are set before any SPEF is read.
source $::env(RC_SCRIPT)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The kit gives M8 and M9 no resistance, and the solver stops without one. The
# value is the one that the sign-off IR run takes for both layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ACTIVITY
# A power table of the workload (instance, cell, internal, switching, leakage and
# total watts, one row an instance) wins over an activity file, which wins over
# a vectorless estimate.
set table [dict create]
set activity $::env(ACTIVITY)
if {$::env(POWER) ne ""} {
  set file [open $::env(POWER)]
  set columns [split [gets $file] \t]
  set name_column [lsearch $columns instance]
  set total_column [lsearch $columns total_w]
  if {$name_column < 0 || $total_column < 0} {
    puts "ir-peak: $::env(POWER) has no instance and total_w columns"
    exit 1
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields $name_column] [lindex $fields $total_column]
  }
  close $file
  set activity_note "workload power from $::env(POWER)"
} elseif {$activity eq ""} {
  set_power_activity -input -activity 0.5 -duty 0.5
  set activity_note "vectorless estimate, inputs toggling in half the cycles"
} elseif {[file extension $activity] eq ".saif"} {
  read_saif -scope $::env(ACTIVITY_SCOPE) $activity
  set activity_note "workload activity from $activity"
} else {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
  set activity_note "workload activity from $activity"
}

# INSTANCE POWER
# The SRAM views carry no power, so each macro takes the specification's estimate.
set macro_mw [dict create]
foreach {master milliwatts} $::env(MACRO_MW) {
  dict set macro_mw $master $milliwatts
}
set scene [sta::cmd_corner]
set logic_w 0.0
set macro_w 0.0
set macros 0
set missing 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * 1e-3}]
    set macro_w [expr {$macro_w + $power}]
    incr macros
  } elseif {[dict size $table] != 0} {
    set plain [string map {\\ ""} $name]
    if {![dict exists $table $plain]} {
      incr missing
      continue
    }
    set power [dict get $table $plain]
    set logic_w [expr {$logic_w + $power}]
  } else {
    set power [lindex [sta::instance_power $cell $scene] 3]
    set logic_w [expr {$logic_w + $power}]
  }
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
}
if {$missing != 0} {
  puts "ir-peak: $missing instances of the layout are not in $::env(POWER)"
  exit 1
}

# BUMPS
# Columns and rows at the bump pitch, centred on the die, each landing inside it,
# with the columns alternating VDD and VSS from the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set landing $::env(BUMP_SIZE)
set columns [expr {int(floor(($die_width - $landing) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $landing) / $pitch)) + 1}]
set x0 [expr {([$die xMin] / double($dbu)) + ($die_width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {([$die yMin] / double($dbu)) + ($die_height - ($rows - 1) * $pitch) / 2.0}]
foreach net {VDD VSS} {
  set file [open $out_dir/bumps_$net.csv w]
  for {set column 0} {$column < $columns} {incr column} {
    if {($column % 2 == 0) != ($net eq "VDD")} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] \
        $landing [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
  }
  close $file
}
if {$::env(BUMPS_VDD) ne ""} {
  file copy -force $::env(BUMPS_VDD) $out_dir/bumps_VDD.csv
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set limit_mv [expr {$supply * $::env(LIMIT_PCT) * 10.0}]
set failures 0
set figures {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.csv -voltage_file $out_dir/voltage_$net.csv \
    -error_file $out_dir/$net.err

  # The worst pin is the lowest on VDD and the highest on VSS.
  set file [open $out_dir/voltage_$net.csv]
  gets $file
  set worst_mv 0.0
  set worst_pin ""
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop_mv [expr {$net eq "VDD" ? ($supply - $volts) * 1e3 : $volts * 1e3}]
    incr pins
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_pin "$instance at ($x, $y)"
    }
  }
  close $file
  if {$pins == 0} {
    puts "ir-peak: no pin voltages were written for $net"
    incr failures
    continue
  }
  set worst_pct [expr {$worst_mv / ($supply * 10.0)}]
  puts [format "ir-peak %s: worst drop %.2f mV (%.2f%%) at %s, %d pins, limit %.1f mV" $net $worst_mv $worst_pct \
    $worst_pin $pins $limit_mv]
  lappend figures [format "%s %.2f%%" $net $worst_pct]
  if {$worst_mv > $limit_mv} {
    incr failures
  }
}

set estimates [join [lmap {master milliwatts} $::env(MACRO_MW) {format "%s %s mW" $master $milliwatts}] ", "]
puts [format "ir-peak power: logic %.2f mW (%s), SRAMs %.2f mW for %d macros (estimates from the level's limits: %s), total %.2f mW at 1x, scaled by %s" \
  [expr {$logic_w * 1e3}] $activity_note [expr {$macro_w * 1e3}] $macros $estimates [expr {($logic_w + $macro_w) * 1e3}] $scale]
puts [format "ir-peak sources: %d bump columns from x = %.2f um, %d rows from y = %.2f um, parasitics %s" \
  $columns $x0 $rows $y0 $parasitics]
puts "ir-peak figures: [join $figures {, }]"
exit [expr {$failures != 0}]
