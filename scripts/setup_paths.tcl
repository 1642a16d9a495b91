# Setup paths of a layout, pin by pin

set ::check_name "Setup paths"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {SPEF_SLOW PATH_COUNT PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { setup_fail "$name is not set" }
}

# Time the functional mode at the slow corner on the extraction
read_mode func
if {![file exists $::env(SPEF_SLOW)]} { setup_fail "no parasitics $::env(SPEF_SLOW)" }
read_spef -corner slow $::env(SPEF_SLOW)
set slack [sta::worst_slack -max -scene slow]
puts [format "Setup paths: worst setup slack %.1f ps at the slow corner of %s" $slack [file tail $::env(LAYOUT_DEF)]]

# Write the worst path to each of the worst endpoints with its clock paths,
# input pins and nets, so that cell, wire and clock delays can be told apart
set fields {input_pins nets fanout}
report_checks -path_delay max -corner slow -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields $fields -digits 2 > $::env(PATH_REPORT)
puts "Setup paths: $::env(PATH_COUNT) worst endpoints in $::env(PATH_REPORT)"

# Write the worst path to each endpoint of another layout's list as well
if {[info exists ::env(ENDPOINT_LIST)] && $::env(ENDPOINT_LIST) ne ""} {
  set channel [open $::env(ENDPOINT_LIST)]
  set endpoints [split [string trim [read $channel]] \n]
  close $channel
  set report [file rootname $::env(PATH_REPORT)]_listed.rpt
  file delete $report
  set missing 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { set pin [get_ports -quiet $endpoint] }
    if {$pin eq ""} {
      incr missing
      continue
    }
    report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded -fields $fields -digits 2 >> $report
  }
  puts "Setup paths: [expr {[llength $endpoints] - $missing}] of [llength $endpoints] listed endpoints in $report"
}
