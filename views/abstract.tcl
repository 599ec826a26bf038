source [file join [file dirname [info script]] read_layout.tcl]

# ABSTRACT
# Every routing layer is used across the whole block, so each is closed over
# the die and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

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

# EXTRACTION
# The platform's rules hold a single model, so one extraction serves every
# corner and is written once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(VIEW_SPEFS) {
  write_spef $spef
}
