set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set faults {}

# CONSTRAINTS
# The committed SDC is read again, so that an object it names and the netlist
# lacks shows up here and not only in an early stage's log.
set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
tee -quiet -variable sdc_log "read_sdc $sdc_file"
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    lappend faults "constraint matches nothing: [string trim $line]"
  }
}

# The first stages of the reset synchronizers are bounded by set_max_delay
# from their asynchronous ports alone, so they are the only endpoints that may
# stay without a check.
tee -quiet -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock"
# Spare flops have their clock pin tied, so they are the only registers that
# may stay unclocked.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    incr spare_flops
  }
}
set listing 0
set unconstrained {}
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {[regexp {unclocked register} $line] && [regexp {([0-9]+)} $line -> count] && $count > $spare_flops} {
    lappend faults "[string trim $line] ($spare_flops spare flops)"
    set listing 0
  } elseif {[regexp {no clock} $line] && [regexp {([0-9]+)} $line -> count] && $count > 0} {
    lappend faults [string trim $line]
    set listing 0
  } elseif {$listing && [string match "  *" $line]} {
    set pin [string trim $line]
    set inst [file dirname $pin]
    set reset_stage 0
    foreach pattern $::env(SCAN_KEEP_OUT) {
      if {[string match $pattern $inst] && [string match *stage1* $inst]} {
        set reset_stage 1
      }
    }
    if {!$reset_stage} {
      lappend unconstrained $pin
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid at ($x, $y)"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name reaches outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$floating > 5} {
  lappend faults "[expr {$floating - 5}] more unconnected supply pins"
}
set grid_options [expr {$check_cells ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "supply $net fails its grid check: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "check: $fault"
  }
  utl::error FLW 931 "[llength $faults] layout checks failed"
}
puts "check: constraints, macros and supplies clean"

# HAND-OFF
write_def $::env(PNR_OUT_DIR)/placed.def
write_verilog $::env(PNR_OUT_DIR)/placed.v
