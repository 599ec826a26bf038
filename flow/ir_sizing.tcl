source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AT THE TYPICAL CORNER
# Power is taken at TT 0.7 V, the corner that sign-off reports power at.
# Functional mode, so scan enable and test mode are held low.
set ::env(SDC_TEST_FREE) 0
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance, which stops the solver.
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PEAK ACTIVITY
# No workload activity exists for the trial netlist, so every data input
# toggles in half the cycles, the most that random samples give.
set_power_activity -input -activity 0.5 -duty 0.5
report_power

set block [ord::get_db_block]
set scene [sta::cmd_corner]
set logic_w 0.0
foreach cell [get_cells *] {
  set power [lindex [sta::instance_power $cell $scene] 3]
  set logic_w [expr {$logic_w + $power}]
}

# SRAM POWER
# The macros' views carry no power, so each gets the estimate for one access
# every cycle: 1.4 mW a capture SRAM and 2.2 mW a coefficient SRAM.
set sram_mw [dict create fakeram_256x64 1.4 fakeram7_64x256 2.2]
set sram_w 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    lappend macros [list [$inst getName] [expr {[dict get $sram_mw $master] * 1e-3}]]
    set sram_w [expr {$sram_w + [dict get $sram_mw $master] * 1e-3}]
  }
}

# BUMPS
# Sources sit at the bump centres only, columns alternating VDD and VSS from
# the west and each landing 16 um across.
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set landing $::env(BUMP_SIZE)
set columns [expr {int(floor(($die_w - $landing) / $pitch)) + 1}]
set rows [expr {int(floor(($die_h - $landing) / $pitch)) + 1}]
set x0 [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]
set supply 0.7
set out_dir $::env(PNR_OUT_DIR)
foreach net {VDD VSS} {
  set file [open $out_dir/bumps_$net.loc w]
  for {set column 0} {$column < $columns} {incr column} {
    if {($column % 2 == 0) != ($net eq "VDD")} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      puts $file [format "%.3f, %.3f, %.1f, %.2f" [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] \
        $landing [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
  }
  close $file
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SOLVE AT 1X AND 1.25X
proc solve {scale out_dir macros} {
  set block [ord::get_db_block]
  set scene [sta::cmd_corner]
  if {$scale != 1.0} {
    foreach cell [get_cells *] {
      set name [get_full_name $cell]
      set power [lindex [sta::instance_power $cell $scene] 3]
      if {$power > 0} {
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
      }
    }
  }
  foreach macro $macros {
    lassign $macro name power
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
  set tag [string map {. p} $scale]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.loc \
      -voltage_file $out_dir/ir_${net}_$tag.csv -error_file $out_dir/ir_${net}_$tag.err
  }
}

puts [format "ir: logic %.2f mW, SRAMs %.2f mW (estimates), total %.2f mW at 1x" \
  [expr {$logic_w * 1e3}] [expr {$sram_w * 1e3}] [expr {($logic_w + $sram_w) * 1e3}]]
puts "ir: $columns bump columns from x = $x0, $rows rows from y = $y0"
solve 1.0 $out_dir $macros
solve 1.25 $out_dir $macros
