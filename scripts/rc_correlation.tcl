# Path correlation with extraction

set ::check_name "RC correlation"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {LAYER_RC_FILE WORK_DIR} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set failures 0
proc fail {message} {
  global failures
  puts "RC correlation: FAIL $message"
  incr failures
}
proc finish {} {
  global failures
  if {$failures} {
    puts "RC correlation: FAIL, $failures problems"
    exit 1
  }
  puts "RC correlation: PASS"
  exit 0
}
file mkdir $::env(WORK_DIR)

# Mean late clock arrival at the register clock pins at the slow corner, in ps, macros left out
proc late_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::env(BUFFER_MACRO)} continue
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow } [$path tag]]} continue
      if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    if {$latest eq ""} continue
    set sum [expr {$sum + $latest}]
    incr count
  }
  if {!$count} { setup_fail "no register clock pin has a clock arrival" }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Worst setup paths at global route against the same paths on extracted wires
if {![info exists ::env(SPEF_SLOW)]} { setup_fail "SPEF_SLOW and SPEF_FAST are not set" }
read_mode func
set ::env(LAYER_PARASITICS_FILE) $::env(LAYER_RC_FILE)
source $::repo/flow/scripts/grt_parasitics.tcl
estimate_parasitics -global_routing
set clock_estimated [late_clock_arrival]
set count $::env(PATH_COUNT)
set paths {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  lappend paths [list $start $end [get_property [lindex $points end] arrival] [get_property $path_end slack]]
}
puts "RC correlation: [llength $paths] worst setup paths at global route"
if {[llength $paths] < $count} { fail "only [llength $paths] setup paths found, $count expected" }

read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
puts [format "RC correlation: mean register clock arrival %.1f ps at global route, %.1f ps extracted" \
  $clock_estimated [late_clock_arrival]]
set limit $::env(PATH_DELAY_LIMIT)
set worst 0.0
set over 0
set report [open $::env(WORK_DIR)/path_correlation.txt w]
puts $report [format "%10s %10s %8s %10s %10s  %s" "grt arr" "extr arr" "diff" "grt slack" "extr slack" "endpoint"]
foreach entry $paths {
  lassign $entry start end arrival slack
  set found [find_timing_paths -path_delay max -scenes slow -from $start -to $end -endpoint_path_count 1]
  if {![llength $found]} {
    fail "no extracted path from [get_full_name $start] to [get_full_name $end]"
    continue
  }
  set path_end [lindex $found 0]
  set extracted [get_property [lindex [get_property $path_end points] end] arrival]
  set extracted_slack [get_property $path_end slack]
  set diff [expr {$arrival - $extracted}]
  puts $report [format "%10.1f %10.1f %8.1f %10.1f %10.1f  %s" $arrival $extracted $diff $slack $extracted_slack [get_full_name $end]]
  if {abs($diff) > abs($worst)} { set worst $diff }
  if {abs($diff) > $limit} { incr over }
}
close $report
puts [format "RC correlation: worst path arrival difference %.1f ps (global route less extracted), %d of %d paths over %s ps" \
  $worst $over [llength $paths] $limit]
puts "RC correlation: paths listed in $::env(WORK_DIR)/path_correlation.txt"
if {$over} { fail "$over paths differ from their extracted delay by over $limit ps" }
finish
