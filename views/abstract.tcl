source [file join [file dirname [info script]] read_layout.tcl]

# ABSTRACT
# Every routing layer is used across the whole block, so each is closed over
# the die and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# SUPPLY PINS
# The writer also makes pins of the grid's ends at the die edges (M1, M2, M5,
# M6 and M8), which would invite the top to connect there. Each supply pin is
# therefore written again from its net's M9 straps alone, full length as drawn,
# so that the bumps are its only feed. The obstructions already cover the rest.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lef_file [open $::env(VIEW_LEF)]
set lef [read $lef_file]
close $lef_file

foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
          [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    puts "abstract: ERROR $name has no M9 strap"
    file delete $::env(VIEW_LEF)
    exit 1
  }

  set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n"
  foreach strap [lsort -real -index 0 $straps] {
    append pin "        RECT  [join $strap] ;\n"
  }
  append pin "    END\n  END $name\n"

  set start [string first "  PIN $name\n" $lef]
  set end [string first "  END $name\n" $lef $start]
  if {$start < 0 || $end < 0} {
    puts "abstract: ERROR no pin $name in $::env(VIEW_LEF)"
    file delete $::env(VIEW_LEF)
    exit 1
  }
  set lef [string replace $lef $start [expr {$end + [string length "  END $name\n"] - 1}] $pin]
  puts "abstract: $name ($use) on [llength $straps] M9 straps"
}

set lef_file [open $::env(VIEW_LEF) w]
puts -nonewline $lef_file $lef
close $lef_file

# VIA RESISTANCE
source [file join [file dirname [info script]] .. flow via_resistance.tcl]

# EXTRACTION
# The platform's rules hold a single model, so one extraction serves every
# corner and is written once for each. The same-slot check asks for the
# abstract alone.
if {[llength $::env(VIEW_SPEFS)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach spef $::env(VIEW_SPEFS) {
    write_spef $spef
  }
}
