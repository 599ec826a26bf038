# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design ale_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc kept_out {name} {
  foreach pattern $::env(SCAN_KEEP_OUT) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CELL AREA WITH SCAN
# Every flop outside the reset synchronizers is counted at the size of its
# scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macro_w {}
set macro_h {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    dict set macro_w [$master getName] [expr {double([$master getWidth]) / $dbu}]
    dict set macro_h [$master getName] [expr {double([$master getHeight]) / $dbu}]
    continue
  }
  incr cells
  if {[regexp {^DFF[HL]QN?x[0-9]+_ASAP7_75t_(SL|L|R)$} $name -> vt] && ![kept_out [$inst getName]]} {
    set edge [expr {[string index $name 3] eq "H" ? "SDFH" : "SDFL"}]
    set master [$db findMaster ${edge}x1_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set w256 [dict get $macro_w fakeram_256x64]
set h256 [dict get $macro_h fakeram_256x64]
set w64 [dict get $macro_w fakeram7_64x256]
set h64 [dict get $macro_h fakeram7_64x256]
set channel $::env(CHANNEL)
set bank_width [expr {4 * $w256 + 2 * $channel}]
set pair_width [expr {2 * $w64 + $channel}]

# SIZE FROM UTILIZATION
# Taps are estimated at one every TAP_DISTANCE along each row plus one, which
# is what the checkerboard and the end caps come to, and the size is solved again.
set row 0.27
set site 0.054
set tap_area [expr {[master_area [$db findMaster TAPCELL_ASAP7_75t_L]]}]
set target $::env(TARGET_UTILIZATION)
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
  set height [expr {ceil(sqrt($area / 2.0) / $row) * $row}]
  set width [expr {2.0 * $height}]
  set rows [expr {round($height / $row)}]
  set taps [expr {int($rows * (ceil($width / $::env(TAP_DISTANCE)) + 1))}]
}

# TOPOLOGY
# The west strip gives way first, down to its minimum. Past that the outline
# grows in whole rows and the utilization falls below the target.
set inset $::env(CORE_INSET)
set grown 0
while 1 {
  set free [expr {$width - 2 * $inset - $bank_width - $pair_width}]
  set west [expr {min($::env(WEST_STRIP), $free - $::env(MIN_CORRIDOR))}]
  set west [expr {floor($west / $site) * $site}]
  if {$west >= $::env(MIN_WEST_STRIP) && $height - 2 * $inset >= 2 * $h256 + 8.0} {
    break
  }
  set height [expr {$height + $row}]
  set width [expr {2.0 * $height}]
  incr grown
}
set corridor [expr {$width - 2 * $inset - $west - $bank_width - $pair_width}]
set rows [expr {round($height / $row)}]
set taps [expr {int($rows * (ceil($width / $::env(TAP_DISTANCE)) + 1))}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
set core_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / \
  (($width - 2 * $inset) * ($height - 2 * $inset))}]

puts [format "outline: %d cells (%d flops counted as scan flops), cells %.1f um2, macros %.1f um2, taps about %d" \
  $cells $flops $cell_area $macro_area $taps]
puts [format "outline: %.3f x %.3f um, %d rows, west strip %.3f um, corridor %.3f um, utilization %.1f%% of the die, %.1f%% of the core, grown %d rows" \
  $width $height $rows $west $corridor [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}] $grown]

set out [open $::env(OUTLINE_MK) w]
puts $out "export DIE_AREA = 0 0 [format %.3f $width] [format %.3f $height]"
puts $out "export CORE_AREA = [format %.3f $inset] [format %.3f $inset] [format %.3f [expr {$width - $inset}]] [format %.3f [expr {$height - $inset}]]"
puts $out "export OUTLINE_WEST = [format %.3f $west]"
puts $out "export OUTLINE_CORRIDOR = [format %.3f $corridor]"
puts $out "export OUTLINE_CELL_AREA = [format %.1f $cell_area]"
puts $out "export OUTLINE_MACRO_AREA = [format %.1f $macro_area]"
puts $out "export OUTLINE_TAPS = $taps"
puts $out "export OUTLINE_UTILIZATION = [format %.4f $utilization]"
close $out
