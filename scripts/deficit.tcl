# Where the setup time lies on a routed layout: every failing endpoint of the
# functional mode at the slow corner, with sign-off's parasitics and propagated
# clocks, grouped by unit and path kind, and each group's worst path split into
# cells, wire and clock. The clock period comes from CLK_PERIOD_PS, as the
# constraints read it.

proc fail {message} {
  puts "Deficit: FAIL $message"
  exit 1
}

foreach name {PLATFORM_DIR LAYOUT_DEF SPEF WORK_DIR FLOW_SDC_FILE CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {LAYOUT_DEF SPEF FLOW_SDC_FILE} {
  if {![file exists $::env($name)]} { fail "no file $::env($name) for $name" }
}
set work_dir [file normalize $::env(WORK_DIR)]
file mkdir $work_dir
set macro fakeregfile_128x64
if {[info exists ::env(BUFFER_MACRO)]} { set macro $::env(BUFFER_MACRO) }
set corner SS

# The clock gate's falling arc loses its condition in a copy of the register
# libraries, as in worst_paths.tcl: with its test enable held the condition
# disables the default arc and the gated registers would go untimed.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set mended_dir $work_dir/liberty
file mkdir $mended_dir
proc register_library {flavor corner} {
  set source $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  if {![file exists $source]} { fail "no library $source" }
  set channel [open $source]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { fail "no clock gate condition found in $source" }
  set copy $::mended_dir/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

suppress_message STA 1212
set libraries {}
foreach flavor {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  lappend libraries [register_library $flavor $corner]
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/$macro.lib
foreach path $libraries {
  if {![file exists $path]} { fail "no library $path" }
  read_liberty $path
}
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/$macro.lef
read_def $::env(LAYOUT_DEF)

read_spef $::env(SPEF)
foreach name {MODE SIGNOFF_MODE} { unset -nocomplain ::env($name) ::$name }
set ::env(FLOW_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

set period [get_property [get_clocks clk] period]
puts "Deficit: clk period $period ps, constraints read with CLK_PERIOD_PS $::env(CLK_PERIOD_PS)"
if {abs($period - $::env(CLK_PERIOD_PS)) > 0.01} { fail "the constraints set clk to $period ps, not $::env(CLK_PERIOD_PS)" }

# Unit of a pin: the register's module path without indices, or the port's
# interface; gates of the flat netlist carry no name and are not ends
proc unit_of {pin_name is_port} {
  if {$is_port} {
    if {[regexp {^(ll0|ll1|mc0|mc1|tw|ahb)_} $pin_name -> prefix]} { return "port $prefix" }
    return "port other"
  }
  set name [string map {\\ ""} $pin_name]
  regsub {/[^/]+$} $name "" name
  set parts [split $name .]
  set kept {}
  foreach part [lrange $parts 0 end-1] {
    regsub -all {\[[0-9]+\]} $part "" part
    if {$part ni {g_vc g_link g_input g_output}} { lappend kept $part }
  }
  set register [lindex $parts end]
  regsub {\$.*$} $register "" register
  regsub -all {\[[0-9]+\]} $register "" register
  if {[string match u_icg* $register] || [string match *icg* $name]} { set register icg }
  lappend kept $register
  return [join $kept .]
}

# Endpoints below SLACK_MAX_PS, the failing ones by default
set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 100000}]
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0}]
set path_ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
puts "Deficit: [llength $path_ends] endpoints below $slack_max ps at $period ps"

set table [open $work_dir/endpoints.csv w]
puts $table "slack_ps,kind,start_unit,end_unit,start,end,cells_ps,wire_ps,launch_ps,levels,slvt_levels"
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set start_port [expr {[get_ports -quiet $start_name] ne "" && [get_pins -quiet $start_name] eq ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne "" && [get_pins -quiet $end_name] eq ""}]
  # Cells and wire from the data path's points: the delay into an input pin
  # is the wire's, into an output pin the cell's
  set points [get_property $path_end points]
  set cells 0.0
  set wire 0.0
  set levels 0
  set fast_levels 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_ports -quiet [get_full_name $pin]] ne "" && [get_pins -quiet [get_full_name $pin]] eq ""} {
        set wire [expr {$wire + $step}]
      } elseif {[get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $step}]
        incr levels
        if {[string match *_SL [get_property [get_cells -of_objects $pin] ref_name]]} { incr fast_levels }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  # Launch clock latency; a port's arrival holds its budget instead
  set launch [get_property [lindex $points 0] arrival]
  if {$start_port} { set launch 0.0 }
  set kind "reg-reg"
  if {$start_port} { set kind "in-reg" }
  if {$end_port} { set kind [expr {$start_port ? "in-out" : "reg-out"}] }
  if {!$end_port && [regexp {/ENA$} $end_name]} { set kind [expr {$start_port ? "in-gate" : "reg-gate"}] }
  if {!$start_port && [regexp {u_sram} $start_name]} { set kind "macro-[lindex [split $kind -] 1]" }
  set key "[unit_of $end_name $end_port] $kind"
  if {![info exists group_worst($key)]} { set group_worst($key) [list $start_pin $end_pin] }
  puts $table [format "%.1f,%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%d,%d" $slack $kind [unit_of $start_name $start_port] \
    [unit_of $end_name $end_port] $start_name $end_name $cells $wire $launch $levels $fast_levels]
}
close $table

# Write each group's worst path with both clock latencies
set report $work_dir/group_paths.rpt
file delete $report
foreach key [array names group_worst] {
  lassign $group_worst($key) start_pin end_pin
  report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock -digits 1 >> $report
}
puts "Deficit: [array size group_worst] groups, their worst paths in $report"
puts "Deficit: endpoints in $work_dir/endpoints.csv"
exit 0
