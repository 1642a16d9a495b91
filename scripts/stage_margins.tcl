# Stage setup margins against extracted sign-off

set ::check_name "Stage margins"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {STAGE LAYER_RC_FILE WORK_DIR ENDPOINT_COUNT} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set stage $::env(STAGE)
set count $::env(ENDPOINT_COUNT)
if {![string is integer -strict $count] || $count < 20} { setup_fail "ENDPOINT_COUNT $count is not a count of 20 or more" }
set reference $::env(WORK_DIR)/signoff_slack.txt
file mkdir $::env(WORK_DIR)

# Setup endpoints at the slow corner, worst first, as {name slack}
proc setup_endpoints {{count 10000000}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return [lrange [lsort -real -index 1 $found] 0 $count-1]
}

# Nearest-rank percentile of a sorted list
proc percentile {values share} {
  set rank [expr {max(1, int(ceil($share * [llength $values] / 100.0)))}]
  return [lindex $values $rank-1]
}

proc spread {values} {
  set values [lsort -real $values]
  format "min %.1f, median %.1f, 90%% %.1f, 95%% %.1f, max %.1f ps" [lindex $values 0] \
    [percentile $values 50] [percentile $values 90] [percentile $values 95] [lindex $values end]
}

# Reference: every setup endpoint of the routed layout on extracted wires
if {$stage eq "signoff"} {
  if {![info exists ::env(SPEF_SLOW)] || ![info exists ::env(SPEF_FAST)]} { setup_fail "SPEF_SLOW and SPEF_FAST are not set" }
  read_mode func
  read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
  set endpoints [setup_endpoints]
  if {[llength $endpoints] < $count} { setup_fail "[llength $endpoints] setup endpoints on the routed layout, fewer than $count" }
  set channel [open $reference w]
  foreach entry $endpoints { puts $channel [join $entry \t] }
  close $channel
  puts [format "Stage margins: extracted worst setup slack %.1f ps, %d worst endpoints up to %.1f ps, %d endpoints written to %s" \
    [lindex $endpoints 0 1] $count [lindex $endpoints $count-1 1] [llength $endpoints] $reference]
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

# Read the extracted slacks
set channel [open $reference r]
set extracted [dict create]
set extracted_order {}
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name slack
  dict set extracted $name $slack
  lappend extracted_order $name
}
close $channel
if {[llength $extracted_order] < $count} { setup_fail "the reference holds [llength $extracted_order] endpoints, fewer than $count" }
puts "Stage margins: $stage against [llength $extracted_order] extracted endpoints, margin $margin ps"

# The stage's worst endpoints are those its repair works on, up to the
# margin and somewhat above it. Every one of them must be found at sign-off.
set worst [setup_endpoints $count]
if {[llength $worst] < $count} { setup_fail "[llength $worst] setup endpoints at $stage, fewer than $count" }
set losses {}
set missing {}
foreach entry $worst {
  lassign $entry name slack
  if {![dict exists $extracted $name]} { lappend missing $name; continue }
  lappend losses [list $name $slack [expr {$slack - [dict get $extracted $name]}]]
}
if {[llength $missing]} {
  setup_fail "[llength $missing] of the $count worst endpoints at $stage are not timed at sign-off, such as [lindex $missing 0]"
}
set values [lmap entry $losses { lindex $entry 2 }]
set statistic [tcl::mathfunc::max {*}$values]
puts [format "Stage margins: %s worst setup slack %.1f ps, its %d worst endpoints up to %.1f ps" \
  $stage [lindex $worst 0 1] $count [lindex $worst end 1]]
puts "Stage margins: $stage loss on its $count worst endpoints, [spread $values]"

# The worst extracted endpoints, for the record. Their loss is not judged: an
# endpoint that the stage saw with ample slack, such as a clock gate's enable
# under ideal clocks, was no work for the stage's repair.
set pins {}
foreach name [lrange $extracted_order 0 $count-1] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { setup_fail "extracted endpoint $name is not found at $stage" }
  lappend pins {*}$pin
}
set signoff_values {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count [expr {2 * $count}] -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  lappend signoff_values [expr {[get_property $path_end slack] - [dict get $extracted $name]}]
}
if {[llength $signoff_values] != $count} { setup_fail "[llength $signoff_values] of the $count worst extracted endpoints are timed at $stage" }
puts "Stage margins: $stage loss on the $count worst extracted endpoints, [spread $signoff_values]"

# Largest losses among the stage's worst endpoints
foreach entry [lrange [lsort -real -decreasing -index 2 $losses] 0 4] {
  lassign $entry name slack loss
  puts [format "Stage margins: %s loses %.1f ps at %s (%.1f ps there, %.1f ps extracted)" \
    $stage $loss $name $slack [expr {$slack - $loss}]]
}

if {$statistic > $margin} {
  puts [format "Stage margins: FAIL the %s margin of %s ps does not cover the largest loss of %.1f ps on its %d worst endpoints" \
    $stage $margin $statistic $count]
  exit 1
}
puts [format "Stage margins: %s largest loss %.1f ps within the margin of %s ps" $stage $statistic $margin]
puts "Stage margins: PASS $stage"
