source [file join [file dirname [info script]] netlist.tcl]

lassign $argv chain_file netlist chain_count max_length balance_pct exempt spares
set failures {}

lassign [read_netlist $netlist] instances ports

# NET DRIVERS
set drivers [dict create]
dict for {instance entry} $instances {
  lassign $entry master pins
  dict for {pin net} $pins {
    if {[is_output_pin $pin]} {
      dict set drivers $net [list $instance $pin]
    }
  }
}

proc is_flop {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc is_buffer {master} {
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} $master]}]
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  global drivers instances ports
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $ports $net]} {
      return $net
    }
    if {![dict exists $drivers $net]} {
      return "undriven:$net"
    }
    lassign [dict get $drivers $net] instance pin
    lassign [dict get $instances $instance] master pins
    if {[string match ICG* $master]} {
      set net [dict get $pins CLK]
    } elseif {[is_buffer $master]} {
      set net [dict get $pins A]
    } else {
      return "$master:$instance"
    }
  }
  return "too deep:$net"
}

# Gives the flop that drives a net through buffers and inverters only, or nothing.
proc driving_flop {net} {
  global drivers instances
  for {set depth 0} {$depth < 16} {incr depth} {
    if {![dict exists $drivers $net]} {
      return ""
    }
    lassign [dict get $drivers $net] instance pin
    set master [lindex [dict get $instances $instance] 0]
    if {[is_flop $master]} {
      return $instance
    }
    if {![is_buffer $master]} {
      return ""
    }
    set net [dict get [lindex [dict get $instances $instance] 1] A]
  }
  return ""
}

# FLOPS AND DOMAINS
set domain [dict create]
dict for {instance entry} $instances {
  lassign $entry master pins
  if {[is_flop $master] || [string match DLL* $master]} {
    dict set domain $instance [clock_port [dict get $pins CLK]]
  }
}

# A synchronizer first stage samples a flop of the other domain.
set first_stages [dict create]
dict for {instance clock} $domain {
  lassign [dict get $instances $instance] master pins
  if {![is_flop $master] || ![dict exists $pins D]} {
    continue
  }
  set source [driving_flop [dict get $pins D]]
  if {$source ne "" && [dict get $domain $source] ne $clock} {
    dict set first_stages $instance $source
  }
}

# CHAIN FILE
set chains [dict create]
set file [open $chain_file]
gets $file
while {[gets $file line] >= 0} {
  lassign $line chain position kind instance clock
  dict lappend chains $chain [list $kind [string map {\\ ""} $instance] $clock]
}
close $file

# CHAIN RULES
set chained [dict create]
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set length 0
  set previous ""
  set previous_domain ""
  set lockup ""
  foreach element [dict get $chains $chain] {
    lassign $element kind instance clock
    if {![dict exists $instances $instance]} {
      lappend failures "chain $chain: $instance is not in the netlist"
      continue
    }
    if {[dict exists $chained $instance]} {
      lappend failures "chain $chain: $instance is chained twice"
    }
    dict set chained $instance $chain
    set master [lindex [dict get $instances $instance] 0]
    set traced [dict get $domain $instance]
    if {$traced ne $clock} {
      lappend failures "chain $chain: $instance is listed on $clock but clocked from $traced"
    }

    if {$kind eq "lockup"} {
      if {![string match DLLx1_* $master]} {
        lappend failures "chain $chain: lockup $instance is a $master"
      }
      if {$traced ne $previous_domain} {
        lappend failures "chain $chain: lockup $instance on $traced follows $previous on $previous_domain"
      }
      set lockup $instance
      continue
    }

    if {![is_flop $master]} {
      lappend failures "chain $chain: $instance is a $master, not a flop"
    }
    if {$previous ne "" && $traced ne $previous_domain && $lockup eq ""} {
      lappend failures "chain $chain: no lockup latch between $previous ($previous_domain) and $instance ($traced)"
    }
    if {$previous ne "" && $traced eq $previous_domain && $lockup ne ""} {
      lappend failures "chain $chain: lockup $lockup between two flops on $traced"
    }
    incr length
    set previous $instance
    set previous_domain $traced
    set lockup ""
  }
  if {[dict exists $first_stages $previous]} {
    lappend failures "chain $chain ends on $previous, the first stage of a synchronizer"
  }
  if {$length > $max_length} {
    lappend failures "chain $chain has $length flops, over $max_length"
  }
  lappend lengths $length
}

# COUNT AND BALANCE
if {[dict size $chains] != $chain_count} {
  lappend failures "[dict size $chains] chains, not $chain_count"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread_pct [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$spread_pct > $balance_pct} {
  lappend failures [format "chains of %d to %d flops differ by %.1f%%, over %s%%" $shortest $longest $spread_pct $balance_pct]
}

# COVERAGE
set unchained 0
set exempted 0
set spared 0
dict for {instance entry} $instances {
  if {![is_flop [lindex $entry 0]]} {
    continue
  }
  set is_exempt 0
  foreach pattern $exempt {
    if {[string match $pattern $instance]} {
      set is_exempt 1
    }
  }
  # Spare flops stay out of the chains: their clock and scan pins are tied.
  set is_spare 0
  foreach pattern $spares {
    if {[string match $pattern $instance]} {
      set is_spare 1
    }
  }
  if {$is_spare} {
    incr spared
    if {[dict exists $chained $instance]} {
      lappend failures "$instance is a spare flop but sits in chain [dict get $chained $instance]"
    }
  } elseif {$is_exempt} {
    incr exempted
    if {[dict exists $chained $instance]} {
      lappend failures "$instance is a reset synchronizer flop but sits in chain [dict get $chained $instance]"
    }
  } elseif {![dict exists $chained $instance]} {
    incr unchained
    if {$unchained <= 5} {
      lappend failures "$instance is in no chain"
    }
  }
}
if {$unchained > 5} {
  lappend failures "[expr {$unchained - 5}] more flops are in no chain"
}

# RESULT
set summary [format "%d chains of %d to %d flops (%.1f%% apart), %d left out as reset synchronizer flops, %d synchronizer first stages" \
  [dict size $chains] $shortest $longest $spread_pct $exempted [dict size $first_stages]]
if {[llength $spares] > 0} {
  append summary [format ", %d spare flops left out (clock, data and scan pins tied, no clock sink)" $spared]
}
foreach failure $failures {
  puts "scan-balance: $failure"
}
if {[llength $failures] != 0} {
  puts "scan-balance: FAIL, [llength $failures] faults, $summary"
  exit 1
}
puts "scan-balance: PASS, $summary"
