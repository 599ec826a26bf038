lassign $argv model_dir out_dir
file mkdir $out_dir

set thresholds {R RVT L LVT SL SLVT}
set sequential_output {^(\s*)buf \((QN?), (int_fwire_IQN?)\);}

foreach source [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v $model_dir/empty.v]] {
  set file [open $source]
  set text [read $file]
  close $file

  # Flop and latch outputs get 10 ps of delay. With every model at zero delay, a
  # flop behind a clock gate or a lockup latch could capture the new value of its
  # neighbour in the same edge.
  set lines {}
  foreach line [split $text \n] {
    regsub $sequential_output $line {\1buf #0.01 (\2, \3);} line
    lappend lines $line
  }
  set text [join $lines \n]

  # The kit ships RVT models only; the other thresholds differ in name alone.
  foreach {vt flavour} $thresholds {
    set name [string map [list _RVT_ _${flavour}_] [file tail $source]]
    if {$name eq "empty.v"} {
      set name empty_$flavour.v
    }
    set out [open $out_dir/$name w]
    puts $out [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
    close $out
  }
}
