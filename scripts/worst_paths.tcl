# Worst setup and hold paths of the final layout

proc fail {message} {
  puts "Worst paths: FAIL $message"
  exit 1
}

foreach name {PLATFORM_DIR LAYOUT_DEF SPEF_SS SPEF_FF WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {LAYOUT_DEF SPEF_SS SPEF_FF} {
  if {![file exists $::env($name)]} { fail "no file $::env($name) for $name" }
}
set repo [file normalize [file join [file dirname [info script]] ..]]
set work_dir [file normalize $::env(WORK_DIR)]
file mkdir $work_dir

# Setup at SS and hold at FF in each mode
set sessions {func SS max setup func FF min hold shift SS max setup shift FF min hold}

# Run each session in a timer of its own, then sum up
if {![info exists ::env(WORST_PATHS_SESSION)]} {
  set script [file normalize [info script]]
  foreach {mode corner side check} $sessions {
    set ::env(WORST_PATHS_SESSION) "$mode $corner"
    file delete $work_dir/${mode}_${corner}.slack $work_dir/${mode}_${check}_${corner}.rpt
    puts "Worst paths: timing $mode at $corner"
    if {[catch {
      exec [info nameofexecutable] -exit -no_init -threads [thread_count] $script >@ stdout 2>@ stderr
    } message]} {
      fail "the $mode session at $corner stopped: $message"
    }
  }
  unset ::env(WORST_PATHS_SESSION)

  puts "Worst paths: worst slacks (ps)"
  puts [format "  %-6s %-6s %-5s %10s %10s" mode corner check slack paths]
  foreach {mode corner side check} $sessions {
    set summary $work_dir/${mode}_${corner}.slack
    set report $work_dir/${mode}_${check}_${corner}.rpt
    foreach path [list $summary $report] {
      if {![file exists $path]} { fail "the $mode session at $corner left no $path" }
    }
    set channel [open $summary]
    set figures [read $channel]
    close $channel
    foreach {name slack} $figures {
      set paths [expr {$name eq $check ? [dict get $figures paths] : ""}]
      if {$name ne "paths"} { puts [format "  %-6s %-6s %-5s %10.2f %10s" $mode $corner $name $slack $paths] }
    }
  }
  puts "Worst paths: reports in $work_dir"
  exit 0
}

lassign $::env(WORST_PATHS_SESSION) mode corner
if {$corner ni {SS FF} || $mode ni {func shift}} { fail "unknown session $::env(WORST_PATHS_SESSION)" }
set macro fakeregfile_128x64
if {[info exists ::env(BUFFER_MACRO)]} { set macro $::env(BUFFER_MACRO) }

# Drop the condition of the clock gate's falling arc in a copy of the
# register libraries. With its test enable held, the condition disables the
# gate's default arc and no rising clock edge reaches the gated registers.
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

# Libraries of the corner, every threshold flavor, the macro last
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

# Layout
set lef_dir $::env(PLATFORM_DIR)/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} { lappend lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
lappend lefs $lef_dir/$macro.lef
foreach path $lefs {
  if {![file exists $path]} { fail "no LEF $path" }
  read_lef $path
}
read_def $::env(LAYOUT_DEF)
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    fail "macro [$instance getName] ([$master getName]) has no timing view"
  }
}

# Extraction of the corner, read again after the constraints. The port
# budgets take their reference register from the extracted clock tree, and
# a net reduced before the SDC's set_load would keep the load it had then.
set spef $::env(SPEF_$corner)
read_spef $spef
# Clear the sign-off's mode variables, which the SDC would prefer to FLOW_MODE
foreach name {MODE SIGNOFF_MODE} { unset -nocomplain ::env($name) ::$name }
set ::env(FLOW_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Check that the extraction covers the layout. A few drivers, such as ports
# and full adders' inner outputs joined by abutment, have no wire to annotate,
# and neither have the open outputs of spare cells, which are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "cannot read the parasitic annotation" }
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set spare_drivers 0
set listed 0
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set in_list 1; continue }
  if {[regexp {^Found } $line]} { set in_list 0; continue }
  if {!$in_list || [string trim $line] eq ""} continue
  incr listed
  if {$spare_prefix ne "" && [string match $spare_prefix* [string map {\\ ""} [string trim $line]]]} { incr spare_drivers }
}
if {$listed != $unannotated} { fail "the parasitic annotation lists $listed of its $unannotated unannotated drivers" }
set unannotated [expr {$unannotated - $spare_drivers}]
set nets [llength [[ord::get_db_block] getNets]]
puts "Worst paths: $unannotated drivers without parasitics, and $spare_drivers open spare outputs"
if {$unannotated > 0.01 * $nets} { fail "$unannotated of $nets nets have no parasitics from $spef" }
puts "Worst paths: $mode at $corner, $unannotated of $nets nets without parasitics"

# Worst paths of the session's check, one per endpoint
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} { fail "no $check path in $mode at $corner" }
set report $work_dir/${mode}_${check}_${corner}.rpt
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full -fields {fanout} -digits 1 > $report
if {![file exists $report] || [file size $report] == 0} { fail "no report written to $report" }

# Worst paths through the cells of a change, where they are listed
if {[info exists ::env(THROUGH_CELLS)] && [string trim $::env(THROUGH_CELLS)] ne ""} {
  set outputs {}
  foreach name $::env(THROUGH_CELLS) {
    set pins [get_pins -quiet $name/Y]
    if {$pins eq ""} { set pins [get_pins -quiet $name/QN] }
    if {$pins eq ""} { fail "cell $name of the change has no output pin" }
    lappend outputs {*}$pins
  }
  set through_report $work_dir/${mode}_${check}_${corner}_through.rpt
  report_checks -path_delay $side -through $outputs -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {fanout} -digits 1 > $through_report
  set through_ends [find_timing_paths -path_delay $side -through $outputs -group_path_count 1 -sort_by_slack]
  if {[llength $through_ends] == 0} { fail "no $check path through the changed cells in $mode at $corner" }
  # The path's slack property is in the library's time unit, ps here
  set through_slack [get_property [lindex $through_ends 0] slack]
  puts [format "Worst paths: %s at %s, worst %s through the %d changed cells %.2f ps, in %s" \
    $mode $corner $check [llength $::env(THROUGH_CELLS)] $through_slack $through_report]
}

# Worst slacks of both checks, in ps
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
foreach value [list $setup_slack $hold_slack] {
  if {abs($value) > 1e6} { fail "no constrained path in $mode at $corner" }
}
set setup_slack [expr {$setup_slack * 1e12}]
set hold_slack [expr {$hold_slack * 1e12}]
set channel [open $work_dir/${mode}_${corner}.slack w]
puts $channel "setup $setup_slack hold $hold_slack paths [llength $path_ends]"
close $channel
puts [format "Worst paths: %s at %s, worst setup %.2f ps, worst hold %.2f ps, %d %s paths in %s" \
  $mode $corner $setup_slack $hold_slack [llength $path_ends] $check $report]
