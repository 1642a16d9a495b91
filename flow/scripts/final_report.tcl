# Extracted timing at each corner

# Read the extraction for each corner on its own, as one read serves the first corner alone
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts $channel "corner $corner setup [format %.1f $setup] hold [format %.1f $hold]"
  puts "Final: corner $corner, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
close $channel
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
