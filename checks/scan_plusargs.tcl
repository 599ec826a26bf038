lassign $argv chain_file netlist

# NETLIST MASTERS
set masters [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\(} $line -> master instance]} {
    dict set masters $instance $master
  }
}
close $file

# CHAINS
# A QN-only scan flop inverts the bit it passes on, and a lockup latch does not.
set lengths [dict create]
set inversions [dict create]
set file [open $chain_file]
gets $file
while {[gets $file line] >= 0} {
  lassign $line chain position kind instance clock
  set instance [string map {\\ ""} $instance]
  if {![dict exists $masters $instance]} {
    puts stderr "scan-shift: $instance of chain $chain is not in $netlist"
    exit 1
  }
  set master [dict get $masters $instance]
  dict incr lengths $chain 0
  dict incr inversions $chain 0
  if {$kind eq "flop"} {
    dict incr lengths $chain
    if {[string match SDFH* $master]} {
      dict incr inversions $chain
    }
  }
}
close $file

set words {}
foreach chain [lsort -integer [dict keys $lengths]] {
  lappend words +length$chain=[dict get $lengths $chain] +invert$chain=[expr {[dict get $inversions $chain] % 2}]
}
puts [join $words]
