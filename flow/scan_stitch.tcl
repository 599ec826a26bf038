set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [[$block getDieArea] xMax]
set die_h [[$block getDieArea] yMax]
set chains $::env(SCAN_CHAINS)
set vt [lindex [split $::env(TAP_CELL_NAME) _] end]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]

# CLOCK DOMAINS
# A clock pin is traced back through buffers, inverters and clock gates to
# the input port that drives it.
set ::clock_of_net [dict create]
proc clock_root {net} {
  set start $net
  if {[dict exists $::clock_of_net $start]} {
    return [dict get $::clock_of_net $start]
  }
  set root unknown
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set input {}
    if {[string match ICG* [$master getName]]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set input A
    }
    if {$input eq ""} {
      set root "[[$driver getInst] getName]"
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  dict set ::clock_of_net $start $root
  return $root
}

# Synchronizer first stages are found by name and by structure: a D input fed,
# through buffers or inverters only, by a register of the other clock.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}

set first_stage [dict create]
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  set crossing 0
  if {$source ne "NULL" && [dict exists $domain $source]} {
    set crossing [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
  }
  if {$crossing || [string match *stage1* [$inst getName]]} {
    dict set first_stage $inst 1
  }
}

# KNOWN AFTER RESET
# A chain ends on a flop whose D is constant while the reset synchronizers
# hold their outputs asserted. Ending on an unreset data flop leaves scan_out
# unknown in functional mode after reset.
set synchronizers [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_KEEP_OUT) {
    if {[string match $pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      dict set synchronizers $inst 1
    }
  }
}

# The last stage of each synchronizer is held at its asserted value (Q low,
# or QN high), which the timer carries through the logic.
set asserted {}
foreach inst [dict keys $synchronizers] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set last_stage 1
    foreach sink [[$iterm getNet] getITerms] {
      if {[dict exists $synchronizers [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
        set last_stage 0
      }
    }
    if {$last_stage} {
      set output [[$iterm getMTerm] getName]
      set pin [get_pins "[$inst getName]/$output"]
      set_case_analysis [expr {$output eq "QN" ? 1 : 0}] $pin
      lappend asserted $pin
    }
  }
}
if {[llength $asserted] == 0} {
  utl::error FLW 925 "no reset synchronizer output among $::env(SCAN_KEEP_OUT)"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set reset_known [dict create]
foreach inst $flops {
  set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]]
  if {$value eq "0" || $value eq "1"} {
    dict set reset_known $inst 1
  }
}
foreach pin $asserted {
  unset_case_analysis $pin
}
unset_case_analysis [get_ports {scan_en test_mode}]

set by_domain [dict create]
foreach inst $flops {
  dict lappend by_domain [dict get $domain $inst] $inst
}
if {![dict exists $by_domain clk]} {
  utl::error FLW 921 "no scan flop is clocked from clk"
}
dict for {clock members} $by_domain {
  if {$clock ni {clk pclk}} {
    utl::error FLW 922 "[llength $members] scan flops have no clock port behind them, such as [[lindex $members 0] getName] ($clock)"
  }
}

# ORDER BY LOCATION
# Vertical strips, walked north and south in turn, give each chain a compact
# patch of the die.
set strips 16
proc serpentine {insts strips die_w} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int(double($x) * $strips / $die_w))}]
    set key [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $strip $key $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 3]
  }
  return $result
}

set core [serpentine [dict get $by_domain clk] $strips $die_w]
set apb {}
if {[dict exists $by_domain pclk]} {
  set apb [serpentine [dict get $by_domain pclk] $strips $die_w]
}
set total [llength $flops]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[lindex $sizes 0] > $::env(SCAN_MAX_CHAIN)} {
  utl::error FLW 923 "$total scan flops give chains of [lindex $sizes 0], over $::env(SCAN_MAX_CHAIN)"
}

# APB FLOPS
# Every chain starts and ends on a core_clk flop. The apb_clk flops go as one
# block into the middle of the chains nearest to them.
proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [expr {max(1, [llength $insts])}]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set apb_share [lrepeat $chains 0]
if {[llength $apb] > 0} {
  set room [expr {[lindex $sizes end] - 2}]
  set needed [expr {int(ceil(double([llength $apb]) / $room))}]
  set start 0
  set parts {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {[lindex $sizes $chain]}]
    lappend parts [lrange $core $start [expr {$start + $count - 1}]]
    incr start $count
  }
  lassign [centroid $apb] ax ay
  set distances {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [centroid [lindex $parts $chain]] cx cy
    lappend distances [list $chain [expr {hypot($cx - $ax, $cy - $ay)}]]
  }
  set nearest [lrange [lsort -real -index 1 $distances] 0 [expr {$needed - 1}]]
  set left [llength $apb]
  foreach item $nearest {
    set share [expr {int(ceil(double($left) / $needed))}]
    lset apb_share [lindex $item 0] $share
    incr left -$share
    incr needed -1
  }
}

set segments {}
set core_start 0
set apb_start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [lindex $apb_share $chain]
  set count [expr {[lindex $sizes $chain] - $share}]
  set segment [lrange $core $core_start [expr {$core_start + $count - 1}]]
  incr core_start $count
  if {$share > 0} {
    set middle [expr {$count / 2}]
    set block_of_apb [lrange $apb $apb_start [expr {$apb_start + $share - 1}]]
    incr apb_start $share
    set segment [concat [lrange $segment 0 [expr {$middle - 1}]] $block_of_apb [lrange $segment $middle end]]
  }
  lappend segments $segment
}

# FIXED SCAN PINS
# Where the scan pins were fixed before placement (SCAN_FIXED_PINS), each
# segment goes to the chain whose pins it lies nearest, over all assignments,
# and runs from the end nearer its scan_in pin, so that each chain ends at its
# own fixed scan_out pin. Elsewhere the pins are placed after stitching, next
# to the chains.
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 927 "scan pin $name is not placed, which SCAN_FIXED_PINS needs"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_gap {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

if {[info exists ::env(SCAN_FIXED_PINS)] && $::env(SCAN_FIXED_PINS) eq "1"} {
  # cost(segment, chain) is the wire from scan_in to the first flop and from
  # the last flop to scan_out, with the segment in its better direction.
  set cost [dict create]
  set reverse [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_point [pin_centre "scan_in\[$chain\]"]
    set out_point [pin_centre "scan_out\[$chain\]"]
    for {set index 0} {$index < $chains} {incr index} {
      set segment [lindex $segments $index]
      set forward [expr {[point_gap [lindex $segment 0] $in_point] + [point_gap [lindex $segment end] $out_point]}]
      set backward [expr {[point_gap [lindex $segment end] $in_point] + [point_gap [lindex $segment 0] $out_point]}]
      dict set cost $index $chain [expr {min($forward, $backward)}]
      dict set reverse $index $chain [expr {$backward < $forward}]
    }
  }
  set indices {}
  for {set index 0} {$index < $chains} {incr index} {
    lappend indices $index
  }
  set best_total 1e30
  set best_assignment $indices
  foreach assignment [permutations $indices] {
    set wire 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set wire [expr {$wire + [dict get $cost [lindex $assignment $chain] $chain]}]
    }
    if {$wire < $best_total} {
      set best_total $wire
      set best_assignment $assignment
    }
  }
  set assigned {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $best_assignment $chain]
    set segment [lindex $segments $index]
    if {[dict get $reverse $index $chain]} {
      set segment [lreverse $segment]
    }
    lappend assigned $segment
  }
  set segments $assigned
  puts [format "scan: segments %s go to chains 0 to %d, %.1f um of pin wire in all" \
    [join $best_assignment {, }] [expr {$chains - 1}] [expr {$best_total / double($dbu)}]]
}

# CHAIN END
# The last flop is swapped with the nearest one before it that is known after
# reset, clocked by core_clk and no synchronizer first stage. A chain whose
# patch holds none, such as one over the corrector's unreset pipeline, trades
# its last flop for the nearest such flop of another chain that has two or more.
set ::reset_known $reset_known
set ::first_stage $first_stage
set ::domain $domain
# With SCAN_ENDS_UNGATED=1 the first and last flops of a chain also hang on
# no clock gate. They are port registers of the scan pins, and a branch behind
# a gate that holds nested gates reaches its own flops far ahead of the rest.
set ::ends_ungated [expr {[info exists ::env(SCAN_ENDS_UNGATED)] && $::env(SCAN_ENDS_UNGATED) eq "1"}]
proc ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
proc chain_end {inst} {
  return [expr {[dict exists $::reset_known $inst] && ![dict exists $::first_stage $inst] \
    && [dict get $::domain $inst] eq "clk" && (!$::ends_ungated || [ungated $inst])}]
}

proc ends_in {segment} {
  set found {}
  for {set index 1} {$index < [llength $segment]} {incr index} {
    if {[chain_end [lindex $segment $index]]} {
      lappend found $index
    }
  }
  return $found
}

proc gap {a b} {
  lassign [$a getLocation] x1 y1
  lassign [$b getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set segment [lindex $segments $chain]
  set last [expr {[llength $segment] - 1}]
  set found [ends_in $segment]
  if {[llength $found] > 0} {
    set index [lindex $found end]
    set candidate [lindex $segment $index]
    lset segment $index [lindex $segment $last]
    lset segment $last $candidate
    lset segments $chain $segment
    continue
  }
  set best {}
  set best_gap 1e18
  for {set other 0} {$other < $chains} {incr other} {
    set other_segment [lindex $segments $other]
    set other_found [ends_in $other_segment]
    if {$other == $chain || [llength $other_found] < 2} {
      continue
    }
    foreach index $other_found {
      set d [gap [lindex $segment $last] [lindex $other_segment $index]]
      if {$d < $best_gap} {
        set best [list $other $index]
        set best_gap $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 926 "chain $chain has no core_clk flop that is known after reset, and no other chain can give one"
  }
  lassign $best other index
  set other_segment [lindex $segments $other]
  set candidate [lindex $other_segment $index]
  lset other_segment $index [lindex $segment $last]
  lset segment $last $candidate
  lset segments $other $other_segment
  lset segments $chain $segment
  puts [format "scan: chain %d ends on %s from chain %d, %.1f um away" $chain [$candidate getName] $other \
    [expr {$best_gap / double($dbu)}]]
}
# CHAIN START
# Where the ends hang on no gate, so does the first flop: the nearest such
# flop of the chain's first half takes its place.
if {$::ends_ungated} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lindex $segments $chain]
    if {[ungated [lindex $segment 0]] && ![dict exists $::first_stage [lindex $segment 0]]} {
      continue
    }
    set half [expr {[llength $segment] / 2}]
    for {set index 1} {$index < $half} {incr index} {
      set candidate [lindex $segment $index]
      if {[ungated $candidate] && ![dict exists $::first_stage $candidate] && [dict get $::domain $candidate] eq "clk"} {
        lset segment $index [lindex $segment 0]
        lset segment 0 $candidate
        lset segments $chain $segment
        puts "scan: chain $chain starts on [$candidate getName], $index places in"
        break
      }
    }
  }
}
set order $segments

# STITCH
proc place_between {inst a b} {
  lassign [$a getLocation] x1 y1
  lassign [$b getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 924 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lockups 0
set report [open $::env(PNR_OUT_DIR)/scan_chains_placed.txt w]
puts $report "chain position kind instance clock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set segment [lindex $order $chain]
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous {}
  set position 0
  foreach inst $segment {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      place_between $lockup $previous $inst
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$lockup findITerm Q] connect $previous_net
      puts $report "$chain $position lockup [$lockup getName] [dict get $domain $previous]"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous_net
    }
    puts $report "$chain $position flop [$inst getName] [dict get $domain $inst]"
    incr position
    set previous $inst
  }

  # The scan output leaves its tie and joins the last flop's QN net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set driver [$old_net getFirstOutput]
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous_net
}
close $report

# SCAN ENABLE TREE
# One buffer for each patch of 20 um with at most 48 flops, and one level of
# buffers above them for each eighth of the die.
set scan_en [port_net scan_en]
set patch [expr {20 * $dbu}]
set patches [dict create]
foreach inst $flops {
  lassign [$inst getLocation] x y
  dict lappend patches "[expr {$x / $patch}] [expr {$y / $patch}]" $inst
}
set leaves {}
set leaf_count 0
dict for {key members} $patches {
  for {set start 0} {$start < [llength $members]} {incr start 48} {
    set group [lrange $members $start [expr {$start + 47}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_leaf_$leaf_count"]
    set net [odb::dbNet_create $block "scan_en_leaf_$leaf_count"]
    [$buffer findITerm Y] connect $net
    foreach inst $group {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $net
    }
    lassign [centroid $group] cx cy
    $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
    $buffer setPlacementStatus PLACED
    lappend leaves $buffer
    incr leaf_count
  }
}

set branches [dict create]
foreach buffer $leaves {
  lassign [$buffer getLocation] x y
  dict lappend branches "[expr {4 * $x / $die_w}] [expr {2 * $y / $die_h}]" $buffer
}
set branch_count 0
dict for {key members} $branches {
  set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_branch_$branch_count"]
  set net [odb::dbNet_create $block "scan_en_branch_$branch_count"]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $net
  foreach leaf $members {
    [$leaf findITerm A] connect $net
  }
  lassign [centroid $members] cx cy
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  incr branch_count
}

foreach inst [$block getInsts] {
  if {[regexp {^(scan_en_buf_|scan_lockup_)} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
global_connect

set lengths {}
foreach segment $order {
  lappend lengths [llength $segment]
}
puts "scan stitch: $total flops in $chains chains of [join $lengths {, }], $lockups lockup latches"
puts "scan stitch: [llength $core] core_clk and [llength $apb] apb_clk flops, [dict size $first_stage] synchronizer first stages"
puts "scan stitch: [dict size $reset_known] flops known after reset, chains end on [join [lmap segment $order {[lindex $segment end] getName}] {, }]"
puts "scan stitch: scan_en tree of $branch_count branch and $leaf_count leaf buffers"
