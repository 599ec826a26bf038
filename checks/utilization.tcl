lassign $argv def lefs target_pct band_pct aspect tolerance_pct frozen_die

foreach path [list $def {*}$lefs] {
  if {![file exists $path]} {
    puts "utilization: FAIL, cannot run: $path is missing"
    exit 1
  }
}

# MASTER SIZES
set sizes [dict create]
set classes [dict create]
set row_heights [dict create]
foreach lef $lefs {
  set file [open $lef]
  set macro ""
  set site ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set site ""
      continue
    }
    if {[regexp {^SITE\s+(\S+)\s*$} $line -> site]} {
      set macro ""
      continue
    }
    if {$site ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set row_heights $site $height
    }
    if {$macro ne "" && [regexp {^\s*CLASS\s+(\S+)(\s+(\S+))?} $line -> class - subclass]} {
      dict set classes $macro [string trim "$class $subclass"]
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
    }
  }
  close $file
}

# DIE, ROWS AND COMPONENTS
set file [open $def]
set dbu 1000.0
set core {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set dbu [expr {double($units)}]
  } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> site x y count_x count_y step_x step_y]} {
    if {![dict exists $row_heights $site]} {
      puts "utilization: FAIL, cannot run: no LEF gives the size of site $site"
      exit 1
    }
    set x_end [expr {$x + $count_x * $step_x}]
    set y_end [expr {$y + [dict get $row_heights $site] * $dbu * $count_y}]
    if {$core eq {}} {
      set core [list $x $y $x_end $y_end]
    } else {
      lassign $core cx0 cy0 cx1 cy1
      set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x_end)}] [expr {max($cy1, $y_end)}]]
    }
  } elseif {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    if {![dict exists $sizes $master]} {
      puts "utilization: FAIL, cannot run: no LEF gives the size of $master"
      exit 1
    }
    set area [dict get $sizes $master]
    set class [expr {[dict exists $classes $master] ? [dict get $classes $master] : ""}]
    if {[string match BLOCK* $class]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[string match TAPCELL* $master]} {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    } elseif {![regexp {^(FILLER|DECAP)} $master]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}
close $file

# FIGURES
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / $dbu}]
set die_height [expr {($y1 - $y0) / $dbu}]
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization_pct [expr {100.0 * $used / $core_area}]
set ratio [expr {$die_width / $die_height}]

set failures {}
# The outline is set from the placed scan netlist, and whole rows and sites move it by a fraction of a point.
# A layout changed after RTL freeze is held to the frozen die instead, and its utilization is only reported.
if {$frozen_die eq ""} {
  if {abs($utilization_pct - $target_pct) > $band_pct} {
    lappend failures [format "utilization %.1f%%, not %s%% within %s points" $utilization_pct $target_pct $band_pct]
  }
} else {
  lassign $die dx0 dy0 dx1 dy1
  set measured [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {$value / $dbu}}]
  foreach value $measured frozen $frozen_die {
    if {abs($value - $frozen) > 0.5 / $dbu} {
      lappend failures [format "die %s um, not the frozen %s um" [join [lmap v $measured {format %.3f $v}] " "] $frozen_die]
      break
    }
  }
}
if {abs($ratio - $aspect) > $aspect * $tolerance_pct / 100.0} {
  lappend failures [format "outline %.3f:1, not %s:1 within %s%%" $ratio $aspect $tolerance_pct]
}

set summary [format "%.2f%% (cells %.1f, %d taps %.1f, %d macros %.1f um2 over a core of %.1f um2), outline %.2f x %.2f um (%.3f:1)" \
  $utilization_pct $cell_area $taps $tap_area $macros $macro_area $core_area $die_width $die_height $ratio]
if {[llength $failures] != 0} {
  puts "utilization: FAIL, [join $failures {, }]; $summary"
  exit 1
}
if {$frozen_die ne ""} {
  set summary "$summary, on the frozen die"
}
puts "utilization: PASS, $summary"
