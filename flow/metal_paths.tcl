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

set out [open $::env(OUT) w]
foreach point $points {
  lassign $point name pin
  set path [find_timing_paths -through $pin -path_delay $::env(DELAY) -group_path_count 1]
  if {$path eq "" || [$path is_unconstrained]} {
    puts $out [join [list $::env(LABEL) $name $::env(DELAY) - - -] \t]
    continue
  }
  puts $out [join [list $::env(LABEL) $name $::env(DELAY) [format %.1f [expr {[$path slack] * 1e12}]] \
    [pin_name [$path startpoint]] [pin_name [$path pin]]] \t]
}
close $out
puts "metal-paths: [llength $points] points of the change written to $::env(OUT)"
