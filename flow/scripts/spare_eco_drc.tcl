# Design rule, antenna and wiring check of a patched layout

foreach name {DESIGN_DB DRC_REPORT ANTENNA_REPORT DIE_SHAPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch DRC: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(DESIGN_DB)
source [file join [file dirname [info script]] route_markers.tcl]

# Check the whole layout, then split the markers as after the flow's route
drt::check_drc -output_file $::env(DRC_REPORT)
set channel [open $::env(DRC_REPORT) r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set violations [route_violations $::env(DRC_REPORT) $markers]
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
set faults [check_wiring]
puts "Patch DRC: $markers markers, $violations counted; $antennas antenna violations; $faults wiring faults"

set failed {}
if {$violations > 0} { lappend failed "$violations design rule violations in $::env(DRC_REPORT)" }
if {$antennas > 0} { lappend failed "$antennas antenna violations in $::env(ANTENNA_REPORT)" }
if {$faults > 0} { lappend failed "$faults wiring faults" }
if {[llength $failed]} {
  puts "Patch DRC: FAIL [join $failed {, }]"
  exit 1
}
puts "Patch DRC: PASS"
