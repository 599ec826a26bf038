# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. The platform's own
# figures, in kilohms in its estimate file, are set on them before extraction.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
