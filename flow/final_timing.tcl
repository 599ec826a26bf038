# PARASITICS AT EACH CORNER
# The stock report reads the extracted SPEF once for all corners. It is read
# again for each corner, as sign-off does, so that fast-corner hold is right.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
set report $::env(REPORTS_DIR)/6_corners.rpt
set out [open $report w]
close $out
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 5 -digits 1 >> $report
  }
  report_clock_latency -corner $corner -digits 1 >> $report
}
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
puts "final: timing at each corner in $report"
