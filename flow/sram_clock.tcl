# SRAM CLOCK ADVANCE
# The SRAMs ask for 50 ps of hold on every input, against 35 ps of clock to QN
# from the registers that write them, and the tree balanced them onto leaves
# that arrive up to 30 ps after those registers. Each SRAM gets a buffer of its
# own beside its clock pin, fed from the tree one level further up at a time
# until the pin arrives SRAM_CLOCK_ADVANCE earlier than on its leaf at the fast
# corner. Setup into the SRAMs has over half a period to spare, and the read
# data leaves 218 ps after the clock, so the earlier edge costs neither setup
# nor read-side hold. Hung straight on an upper net instead, the eight capture
# SRAMs loaded it with 240 fF, and their clock came 150 ps late after routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$advance <= 0} {
  set macros {}
}
set index 0
foreach inst $macros {
  set clock_pin [$inst findITerm clk]
  set pin_name "[$inst getName]/clk"
  set leaf_arrival [get_property [get_pins $pin_name] arrival_min_rise]

  # The buffer stands on the pin, and legalisation after repair moves it into
  # the nearest row.
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buf_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set pin_box [$clock_pin getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set upper [$clock_pin getNet]
  set leaf $upper
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $upper
  estimate_parasitics -placement

  set levels 0
  while {$leaf_arrival - [get_property [get_pins $pin_name] arrival_min_rise] < $advance} {
    # The climb stops below the root buffer of the tree, since the root net
    # feeds every register under the gate or the tap, and a branch from it to
    # an SRAM slowed the port registers' clock by about 10 ps.
    set driver [$upper getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [$above getFirstOutput]
    if {$above_driver eq "NULL" || ![string match clkbuf_* [[$above_driver getInst] getName]]} {
      break
    }
    set root_side [[[$above_driver getInst] findITerm A] getNet]
    set root_driver [$root_side getFirstOutput]
    if {$root_driver eq "NULL" || ![string match clkbuf_* [[$root_driver getInst] getName]]} {
      break
    }
    set upper $above
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
    incr levels
  }
  # A leaf that served the SRAM alone loses its buffer.
  if {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
    set driver [[$leaf getFirstOutput] getInst]
    puts "clock: [$driver getName] served [$inst getName] alone and is taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    estimate_parasitics -placement
  }
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  puts [format "clock: %s on its own buffer from %s, %d levels above its leaf, %.1f ps earlier at the fast corner" \
    [$inst getName] [$upper getName] $levels [expr {$leaf_arrival - $arrival}]]
  incr index
}
