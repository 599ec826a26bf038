# TIMING AT GLOBAL ROUTE
foreach corner $::env(CORNERS) {
  puts "route: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# LAYOUT FOR THE CONGESTION VIEW
write_def $::env(RESULTS_DIR)/5_1_grt.def
