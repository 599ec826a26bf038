source $::env(SCRIPTS_DIR)/load.tcl

# POWER RECOVERY AFTER GLOBAL ROUTING
# Cells on paths with slack at both corners are downsized, or take a higher
# threshold, down to the slack that the recovery keeps for the wires to come.
# The handshake crossings hold a one-period bound that a later shift-mode
# hold repair can spend, so the logic behind their start registers stays out.
load_design $::env(RECOVERY_IN) 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# The spare flops stay LVT, as the spare rules ask. They were left free for
# the tree builder, which is done, and are held from here on.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "recovery: $spare_flops spare flops held"

set starts {}
foreach inst [$block getInsts] {
  foreach pattern $::env(RECOVERY_KEEP_FROM) {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend starts $inst
      break
    }
  }
}
if {[llength $starts] == 0} {
  utl::error FLW 951 "power recovery: no start register matches $::env(RECOVERY_KEEP_FROM)"
}

# Every cell on a path from a start register to the next registers.
set held {}
set seen [dict create]
set nets {}
foreach inst $starts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
puts "recovery: [llength $held] cells on the paths of [llength $starts] crossing start registers held"

# With PORT_CLOCK_HOLD=1 the port registers and the clock cells on their
# paths stay as the port-register step left them, so that their insertion is
# that of the tree stage.
if {[info exists ::env(PORT_CLOCK_HOLD)] && $::env(PORT_CLOCK_HOLD) eq "1"} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set port_held [hold_port_clock_cells]
  puts "recovery: [llength $port_held] port registers and clock cells on their paths held"
  lappend held {*}$port_held
}

# FUNCTIONAL MODE
# With RECOVERY_FUNCTIONAL set, scan enable and test mode are held low as in
# the functional mode that sign-off times. At 950 MHz the scan enable's tree,
# which the post-route repair sizes, read -60 ps at the registers' scan inputs
# here and left the recovery nothing to trade. The buffers of both trees are
# held, so that the repair finds them as the tree was built.
if {[info exists ::env(RECOVERY_FUNCTIONAL)] && $::env(RECOVERY_FUNCTIONAL) eq "1"} {
  set test_cells {}
  foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend test_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "recovery: functional mode, [llength $test_cells] buffers of the scan enable and test mode trees held"
  lappend held {*}$test_cells
}

# The router's recovery trades only where the worst path stands well above
# the slack it aims to keep for the wires to come, which is smaller on the
# global route's parasitics (12.5 ps) than on the placement estimate (17.9 ps).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NEAR-CRITICAL CELLS HELD
# With RECOVERY_HOLD_SLACK set (ps), every cell whose output lies on a path
# with less setup slack than that stays as it is. The recovery's first step
# sizes most of the block at once, and where it takes the tightest paths
# under the slack that it keeps, it takes itself back whole.
if {[info exists ::env(RECOVERY_HOLD_SLACK)] && $::env(RECOVERY_HOLD_SLACK) ne ""} {
  set near {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $::env(RECOVERY_HOLD_SLACK)} {
        $inst setDoNotTouch 1
        lappend near $inst
        break
      }
    }
  }
  puts "recovery: [llength $near] cells on paths under $::env(RECOVERY_HOLD_SLACK) ps held"
  lappend held {*}$near
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set worst_before [sta::worst_slack -max]
set held_names {}
foreach inst $held {
  lappend held_names [$inst getName]
}
global_route -start_incremental
set recovery_margin [expr {[info exists ::env(RECOVERY_SETUP_MARGIN)] ? $::env(RECOVERY_SETUP_MARGIN) : 0}]
repair_timing -recover_power $::env(RECOVERY_PERCENT) -setup_margin $recovery_margin -verbose
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts [format "recovery: worst setup %.1f ps before, %d cells resized or swapped" $worst_before $resized]
# A held cell that the repair took out is reported by name; the release
# 1.10 netlist at 950 MHz lost one this way.
set lost {}
foreach name $held_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend lost $name
    continue
  }
  $inst setDoNotTouch 0
}
if {[llength $lost] > 0} {
  puts "recovery: [llength $lost] held cells taken out by the repair: [join $lost { }]"
}
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/$::env(RECOVERY_OUT)
