lassign $argv design limit_pct

if {![file exists $design]} {
  puts "slvt-share: FAIL, cannot run: $design is missing"
  exit 1
}

# MASTERS
# A DEF lists one component a line; a netlist opens one instance a line.
set masters {}
set file [open $design]
if {[file extension $design] eq ".def"} {
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?\S+\s+\(} $line -> master]} {
      lappend masters $master
    }
  }
}
close $file

# COUNT
# Taps, fillers and decaps carry no logic, so they stay out of the share.
set counts [dict create R 0 L 0 SL 0]
set physical 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  dict incr counts $vt
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "slvt-share: FAIL, cannot run: no ASAP7 standard cells in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]

set summary [format "%.1f%% SLVT (%d of %d cells; %d LVT, %d RVT; %d taps, fillers and decaps left out) in %s, limit %s%%" \
  $share [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] $physical $design $limit_pct]
if {$share > $limit_pct} {
  puts "slvt-share: FAIL, $summary"
  exit 1
}
puts "slvt-share: PASS, $summary"
