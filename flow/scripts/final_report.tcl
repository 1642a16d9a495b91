# Extracted timing of the final layout

set ::check_name Final
source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_setup.tcl]
foreach name {SPEF_SLOW SPEF_FAST TIMING_REPORT} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
read_mode func
read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)

# Report the worst slack of each corner, then the worst endpoints
set channel [open $::env(TIMING_REPORT) w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts $channel "corner $corner setup [format %.1f $setup] hold [format %.1f $hold]"
  puts "Final: corner $corner, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
close $channel
report_tns -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $::env(TIMING_REPORT)
