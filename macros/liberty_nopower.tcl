lassign $argv source_file target_file
if {$target_file eq ""} {
  puts stderr "usage: liberty_nopower.tcl IN.lib OUT.lib"
  exit 2
}

set handle [open $source_file r]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set depth 0
set removed_groups 0
set removed_leakage 0
foreach line $lines {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*internal_power\s*\(} $line]} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    incr removed_groups
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    incr removed_leakage
    continue
  }
  lappend kept $line
}

if {$removed_groups == 0 || $removed_leakage == 0} {
  puts stderr "liberty_nopower: $source_file has no power groups to remove"
  exit 1
}

file mkdir [file dirname $target_file]
set handle [open $target_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "liberty_nopower: $target_file ($removed_groups internal_power groups and the leakage removed)"
