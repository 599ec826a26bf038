set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_spans {master_name} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend spans [list [micron [$box xMin]] [micron [$box xMax]] [micron [$box yMin]] [micron [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# TRUNK PLACES
# clk enters on the west edge and runs east to the corridor. It is buffered
# in the west strip, beside the port, and again in the corridor, where the
# tree is rooted. The trunk keeps the height of the clock pin.
# A buffer in each capture channel as well cost about 30 ps of its own delay
# each and saved only a few ps of wire on the double-width trunk.
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set trunk_y [expr {([micron [$pin_box yMin]] + [micron [$pin_box yMax]]) / 2.0}]

set bank [macro_spans fakeram_256x64]
set bank_west [lindex [lindex $bank 0] 0]
set bank_east 0.0
foreach span $bank {
  set bank_east [expr {max($bank_east, [lindex $span 1])}]
}
set pair_west [lindex [lindex [macro_spans fakeram7_64x256] 0] 0]
set stops [list [expr {$bank_west / 2.0}] [expr {($bank_east + $pair_west) / 2.0}]]

# TRUNK BUFFERS
# Each stop gets one buffer, snapped to a site of the row under it. The last
# one drives the tap net, from which the tree is built.
# The buffer beside the port drives the whole 117 um trunk, and with a BUFx12
# its slew gave the buffer at the tap 51 ps. It is twice as strong.
set trunk_cells [expr {[info exists ::env(CLOCK_TRUNK_CELLS)] ? $::env(CLOCK_TRUNK_CELLS) : "BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L"}]
set trunk_masters [lmap cell $trunk_cells {$db findMaster $cell}]
set site [[lindex [$block getRows] 0] getSite]
set site_w [micron [$site getWidth]]
set row_h [micron [$site getHeight]]

set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}

set driver_net $clock_net
set trunk_nets [list [$clock_net getName]]
set index 0
foreach x $stops {
  set name clock_trunk_$index
  set trunk_master [lindex $trunk_masters $index]
  set inst [odb::dbInst_create $block $trunk_master $name]
  set x_site [expr {round(($x - [micron [$trunk_master getWidth]] / 2.0) / $site_w) * $site_w}]
  set y_row [expr {floor($trunk_y / $row_h) * $row_h}]
  set y_dbu [expr {round($y_row * $dbu)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y_dbu} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {round($x_site * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $driver_net
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  lappend trunk_nets [$out_net getName]
  puts [format "clock: trunk buffer %s at (%.3f, %.3f)" $name $x_site $y_row]
  set driver_net $out_net
  incr index
}
set tap_net $driver_net
set trunk_nets [lrange $trunk_nets 0 end-1]

# A sink held dont_touch, such as a scan lockup latch on the port's own net,
# is released for the move and held again.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $tap_net
  if {$held} {
    $inst setDoNotTouch 1
  }
}
global_connect

# TRUNK RULE
# The trunk is wired wide on M5 to M7 at twice the spacing, which cuts its
# resistance and its coupling. The widths are the narrowest above the minimum
# in each layer's width table, since the router tapers any other width back to
# the minimum (it did so with twice the minimum). CLOCK_TRUNK_SPACING may give
# another spacing than twice the minimum. The nets below the tap get the
# default rule.
set trunk_spacing [expr {[info exists ::env(CLOCK_TRUNK_SPACING)] ? $::env(CLOCK_TRUNK_SPACING) : "*2"}]
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16 M7 0.16} -spacing [list M5:M7 $trunk_spacing]
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
  set_dont_touch [get_nets $net_name]
}
set_dont_touch [get_cells clock_trunk_*]

# GATES AT THEIR SINKS
# With CLOCK_GATES_AT_SINKS set (um), a clock gate that stands further than
# that (in x plus y) from the centre of its sinks' clock pins is moved to that
# centre before its tree is built, and legalised there. Placement puts a gate
# beside its enable logic, and the tree below a gate far from its sinks runs
# the whole way to them through extra levels. Off unless set.
if {[info exists ::env(CLOCK_GATES_AT_SINKS)] && $::env(CLOCK_GATES_AT_SINKS) ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [micron [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]]
    if {$distance <= $::env(CLOCK_GATES_AT_SINKS)} {
      continue
    }
    $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
    $inst setPlacementStatus PLACED
    puts [format "clock: gate %s moved %.1f um to its %d sinks' centre (%.1f, %.1f)" [$inst getName] $distance $count \
      [micron $centre_x] [micron $centre_y]]
    incr moved
  }
  if {$moved > 0} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement
  }
  puts "clock: $moved gates moved to their sinks"
}

# GATED TREES
# The trees behind the clock gates are built first. Built in one call with the
# free trees, each tree was balanced on its own, and registers behind a gate
# came out up to 280 ps later than the free ones.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options [list -buf_list $tree_buffers -no_inverters -apply_ndr none -max_skew $::env(CTS_MAX_SKEW)]
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend tree_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -clk_nets $gated {*}$tree_options

# FREE TREES
# The tap net and pclk are built by the flow's own call, which balances them
# against the time behind each gate. The trunk above the tap stays as placed.
# The SRAM clock pins stay on their nets and are clustered with the registers
# around them. Taken off before the tree and hung on the nearest leaf after
# it, the coefficient SRAMs landed on leaves 47 to 62 um away and were clocked
# 170 ps after their registers, which took 2,279 hold buffers.
set roots [list [$tap_net getName] [[[$block findBTerm pclk] getNet] getName]]
set root_cell [expr {[info exists ::env(CLOCK_ROOT_CELL)] ? $::env(CLOCK_ROOT_CELL) : "BUFx12_ASAP7_75t_L"}]
set ::env(CTS_ARGS) [list -clk_nets $roots -root_buf $root_cell {*}$tree_options]

# PORT REGISTERS AHEAD OF THE TREE
# With PORT_CLOCK_EARLY set (ps), the port registers are given that much less
# latency than the rest of the tree, and the tree builder, with the option
# that CTS_LATENCY_AS_SKEW names, builds it as skew and takes the setting away
# again.
if {[info exists ::env(PORT_CLOCK_EARLY)] && $::env(PORT_CLOCK_EARLY) ne ""} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set early_pins [port_register_clock_pins]
  set_clock_latency -$::env(PORT_CLOCK_EARLY) $early_pins
  lappend ::env(CTS_ARGS) {*}$::env(CTS_LATENCY_AS_SKEW)
  puts "clock: [llength $early_pins] port registers built $::env(PORT_CLOCK_EARLY) ps ahead of the tree"
}
puts "clock: gated trees on $gated, free trees on $roots"
