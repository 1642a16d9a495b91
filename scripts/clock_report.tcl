# Clock skew and insertion delay

set ::check_name "Clock report"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {CLOCK_MODE CLOCK_SKEW_LIMIT CLOCK_INSERTION_LIMIT} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set mode $::env(CLOCK_MODE)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set failures 0
proc fail {message} {
  global failures
  puts "Clock report: FAIL $message"
  incr failures
}

# Apply a deliberate fault, for the run that shows the report failing
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Clock report: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Parasitics: extracted where given, else estimated from the global or placed wires
read_mode $mode
source $::env(PLATFORM_DIR)/setRC.tcl

# Free scan_en in shift mode. The timer passes no edge through a clock gate
# whose test enable is held at 1, which would leave the gated registers
# untimed. The enable does not change a delay on the clock path.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
if {[info exists ::env(SPEF_SLOW)]} {
  read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
  set source "extracted"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set clock [get_name [lindex [all_clocks] 0]]
puts "Clock report: mode $mode, clock $clock, $source parasitics"

# Sinks: register clock pins, without clock gates, and the macros apart
set flops {}
set macros {}
foreach cell [get_cells -filter "ref_name == $::env(BUFFER_MACRO)" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} { lappend macros $pin }
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(BUFFER_MACRO)} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {!$gate} { lappend flops $pin }
}
puts "Clock report: [llength $flops] register clock pins, [llength $macros] macro clock pins"
if {[llength $flops] == 0} { fail "no register clock pin is clocked"; exit 1 }
if {[llength $macros] != 20} { fail "[llength $macros] macro clock pins are clocked, 20 expected" }

# Latency of the rising edge at a pin, midway between early and late
proc latency {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delay and skew at each corner
foreach corner {slow fast} {
  set times {}
  set unclocked 0
  foreach pin $flops {
    set time [latency $pin $corner $clock]
    if {$time eq ""} { incr unclocked; continue }
    lappend times [list $time [get_full_name $pin]]
  }
  if {$unclocked} { fail "$unclocked register clock pins get no rising edge of $clock at $corner" }
  if {![llength $times]} continue
  set times [lsort -real -index 0 $times]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 0 }]] / [llength $times]}]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "Clock report: %s %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $mode $corner [lindex $first 0] [lindex $last 0] $mean $skew]
  puts "Clock report:   earliest [lindex $first 1], latest [lindex $last 1]"

  set offsets {}
  foreach pin $macros {
    set time [latency $pin $corner $clock]
    if {$time eq ""} { fail "[get_full_name $pin] gets no rising edge of $clock at $corner"; continue }
    lappend offsets [expr {$time - $mean}]
  }
  if {[llength $offsets]} {
    puts [format "Clock report: %s %s macros %.1f to %.1f ps from the registers' mean" \
      $mode $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  if {$skew > $skew_limit} { fail [format "%s %s skew %.1f ps is over %s ps" $mode $corner $skew $skew_limit] }
  if {[lindex $last 0] > $insertion_limit} {
    fail [format "%s %s insertion %.1f ps is over %s ps" $mode $corner [lindex $last 0] $insertion_limit]
  }
}

if {$failures} {
  puts "Clock report: FAIL, $failures problems"
  exit 1
}
puts "Clock report: PASS"
