# GLOBAL ROUTE SAVED FOR RECOVERY
# The stage's checks, then its database under a name of its own, which the
# power recovery starts from.
source [file join [file dirname [info script]] route_checks.tcl]
if {[info exists ::env(TRUNK_GUIDE)] && $::env(TRUNK_GUIDE) eq "1"} {
  source [file join [file dirname [info script]] trunk_guide.tcl]
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# TRUNK
if {[info exists ::env(TRUNK_ROUTE_MAX)] && $::env(TRUNK_ROUTE_MAX) ne ""} {
  source [file join [file dirname [info script]] trunk_route.tcl]
}
