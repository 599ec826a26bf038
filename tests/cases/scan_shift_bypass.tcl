lassign $argv chain_file netlist out

set file [open $chain_file]
while {[gets $file line] >= 0} {
  lassign $line chain position kind instance
  if {$chain eq "3" && $position in {100 101}} {
    set flop($position) [string map {\\ ""} $instance]
  }
}
close $file

set file [open $netlist]
set text [read $file]
close $file

proc scan_input {text instance} {
  foreach form [list "\\$instance " "$instance "] {
    set start [string first " $form" $text]
    if {$start >= 0} {
      set pin [string first ".SI(" $text $start]
      set end [string first ")" $text $pin]
      return [list [expr {$pin + 4}] [expr {$end - 1}]]
    }
  }
  error "$instance is not in the netlist"
}

# CHAIN 3 SKIPS POSITION 100
lassign [scan_input $text $flop(100)] first last
set bypass [string range $text $first $last]
lassign [scan_input $text $flop(101)] first last
set text [string replace $text $first $last $bypass]

set file [open $out w]
puts -nonewline $file $text
close $file
