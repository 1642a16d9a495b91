# Stage setup margins against extracted sign-off

set ::check_name "Stage margins"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {STAGE LAYER_RC_FILE WORK_DIR ENDPOINT_COUNT} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set stage $::env(STAGE)
set reference $::env(WORK_DIR)/signoff_slack.txt
file mkdir $::env(WORK_DIR)

# Worst setup endpoints with their slack, and the design's worst slack
proc worst_endpoints {count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $found
}

proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { return "" }
  return [get_property [lindex $pin 0] slack_max]
}

# Reference: the routed layout on extracted wires, at both corners
if {$stage eq "signoff"} {
  if {![info exists ::env(SPEF_SLOW)]} { setup_fail "SPEF_SLOW and SPEF_FAST are not set" }
  read_mode func
  read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
  set worst [worst_endpoints $::env(ENDPOINT_COUNT)]
  if {![llength $worst]} { setup_fail "no setup endpoint on the routed layout" }
  set channel [open $reference w]
  foreach entry $worst { puts $channel $entry }
  close $channel
  puts [format "Stage margins: extracted worst setup slack %.1f ps, %d endpoints written to %s" \
    [lindex $worst 0 1] [llength $worst] $reference]
  exit 0
}

# A stage: its own estimate, as the flow times it there
if {![info exists ::env(STAGE_MARGIN)]} { setup_fail "STAGE_MARGIN is not set" }
if {![file exists $reference]} { setup_fail "no extracted reference $reference: run the signoff stage first" }
set margin $::env(STAGE_MARGIN)
switch $stage {
  place { read_mode func 0; set estimate placement }
  cts { read_mode func; set estimate placement }
  grt { read_mode func; set estimate global_routing }
  default { setup_fail "unknown stage $stage" }
}
source $::env(LAYER_RC_FILE)
estimate_parasitics -$estimate
if {[info exists ::env(STAGE_EDIT)] && $::env(STAGE_EDIT) ne ""} {
  puts "Stage margins: applying $::env(STAGE_EDIT)"
  source $::env(STAGE_EDIT)
}

set channel [open $reference r]
set signoff [lmap line [split [string trim [read $channel]] \n] { string trim $line }]
close $channel
set stage_worst [lindex [worst_endpoints 1] 0 1]
set signoff_worst [lindex $signoff 0 1]
set lost [expr {$stage_worst - $signoff_worst}]

# The same endpoints at this stage
set losses {}
set missing 0
foreach entry $signoff {
  lassign $entry name slack
  set here [endpoint_slack $name]
  if {$here eq ""} { incr missing; continue }
  lappend losses [expr {$here - $slack}]
}
set losses [lsort -real $losses]
if {![llength $losses]} { setup_fail "none of the extracted endpoints is found at $stage" }
set high [lindex $losses [expr {int(0.9 * ([llength $losses] - 1))}]]
puts [format "Stage margins: %s worst slack %.1f ps, extracted %.1f ps, lost %.1f ps, margin %s ps" \
  $stage $stage_worst $signoff_worst $lost $margin]
puts [format "Stage margins: %s over the %d worst extracted endpoints, lost %.1f to %.1f ps, 90%% within %.1f ps (%d not found)" \
  $stage [llength $losses] [lindex $losses 0] [lindex $losses end] $high $missing]
if {$lost > $margin} {
  puts [format "Stage margins: FAIL the %s margin of %s ps does not cover the %.1f ps lost to sign-off" $stage $margin $lost]
  exit 1
}
puts "Stage margins: PASS $stage"
