# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)
set block [ord::get_db_block]

# POINTS OF THE CHANGE
# The driver of every changed net that this layout holds, and every cut pin.
set points {}
set file [open $::env(NETS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] kind name
  if {$kind eq "cut"} {
    lappend points [list $name [get_pins $name]]
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || $kind eq "emptied"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend points [list $name [get_pins $pin]]
    }
  }
}
close $file

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return "-"
  }
  return [get_full_name $pin]
}

# The other sinks of the tapped nets that the change must not spoil: the
# PLL's clock-gate enable, its registers (cleared while PLL_EN is low) and the
# crossing into hs_rdata.
set groups [list \
  "PLL gate enable" [get_pins -quiet {u_npll.u_gate.u_icg/ENA}] \
  "PLL registers" [get_pins -quiet -hierarchical {u_npll.*/D}] \
  "crossing into hs_rdata" [get_pins -quiet -hierarchical {u_regs.hs_rdata*/D}]]

# One path end comes back for each path group that the point lies in, for
# example core_clk and the crossings' own group, so the worst of them is kept.
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {[$path is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc write_path {out name path} {
  if {$path eq ""} {
    puts $out [join [list $::env(LABEL) $name $::env(DELAY) - - -] \t]
    return
  }
  puts $out [join [list $::env(LABEL) $name $::env(DELAY) [format %.1f [expr {[$path slack] * 1e12}]] \
    [pin_name [$path startpoint]] [pin_name [$path pin]]] \t]
}

set out [open $::env(OUT) w]
foreach point $points {
  lassign $point name pin
  write_path $out $name [worst_path [find_timing_paths -through $pin -path_delay $::env(DELAY) -group_path_count 1]]
  foreach {group ends} $groups {
    if {[llength $ends] == 0} {
      error "metal-paths: no pins for $group"
    }
    set path [worst_path [find_timing_paths -through $pin -to $ends -path_delay $::env(DELAY) -group_path_count 1]]
    if {$path ne ""} {
      write_path $out "$name to $group" $path
    }
  }
}
close $out
puts "metal-paths: [llength $points] points of the change written to $::env(OUT)"
