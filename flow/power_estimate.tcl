# POWER ESTIMATE OF ONE STAGE
# Typical corner, typical wires, the workload window's activity from a
# simulation of the stage's own netlist. The SRAM views carry no power; the
# fixed SRAM estimates are added to the logic's figure.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(POWER_STAGE) {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  route {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(POWER_OUT).spef
    read_spef $::env(POWER_OUT).spef
  }
  default {
    error "power: unknown stage $::env(POWER_STAGE)"
  }
}

# ACTIVITY
# The window is given in the dump's own steps of 1 ps.
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_FROM_PS) -end_time $::env(POWER_UNTIL_PS) $::env(POWER_VCD)

# REPORT
tee -variable report "report_power -digits 6"
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  error "power: no total in the report"
}
set groups {}
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> i s l t]} {
    error "power: no $group line in the report"
  }
  lappend groups [format "%s %.3f" [string tolower $group] [expr {$t * 1e3}]]
}
set logic_mw [expr {$total * 1e3}]
set out [open $::env(POWER_OUT) w]
puts $out [format "stage %s logic_mw %.3f sram_mw %.3f power_mw %.3f %s" $::env(POWER_STAGE) $logic_mw \
  $::env(POWER_SRAM_MW) [expr {$logic_mw + $::env(POWER_SRAM_MW)}] [join $groups " "]]
close $out
puts "power: [format {%s %.3f mW logic, %.3f mW with the SRAM estimates} $::env(POWER_STAGE) $logic_mw \
  [expr {$logic_mw + $::env(POWER_SRAM_MW)}]]"
