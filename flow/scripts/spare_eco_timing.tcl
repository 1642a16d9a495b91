# Extracted timing of a patched layout at every corner

foreach name {PLATFORM_DIR BUFFER_MACRO FLOW_SDC_FILE DESIGN_DB SPEF TIMING_MODE TIMING_LABEL TIMING_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Timing: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)

# Read the libraries of each corner, the macro's typical view last in each
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners SS TT FF
foreach corner {SS TT FF} {
  set libraries {}
  foreach flavor {LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_${corner}_nldm_*.lib*]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libraries $lib_dir/$::env(BUFFER_MACRO).lib
  foreach path $libraries { read_liberty -corner $corner $path }
}

# Read the layout, the mode's constraints as after the tree, and the extraction
read_db $::env(DESIGN_DB)
foreach name {MODE SIGNOFF_MODE} { unset -nocomplain ::env($name) }
set ::env(FLOW_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS TT FF} { read_spef -corner $corner $::env(SPEF) }

# Report the worst slack of each corner, and the limits
set rows {}
foreach corner {SS TT FF} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts [format "Timing: %s, %s mode, %s: worst setup slack %.1f ps, hold %.1f ps" $label $mode $corner $setup $hold]
  lappend rows [format "%-10s %-6s %-3s %10.1f %10.1f" $label $mode $corner $setup $hold]
}
set limits [format "%d max slew, %d max capacitance, %d max fanout" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "Timing: $label, $mode mode: $limits violations"
set channel [open $::env(TIMING_TABLE) w]
puts $channel [join $rows \n]
puts $channel "$label $mode limits: $limits"
close $channel

# Paths through the nets of the patch, where a list is given
if {[info exists ::env(PATCH_NETS)] && $::env(PATCH_NETS) ne ""} {
  set channel [open $::env(PATCH_NETS) r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    set setup [get_property $driver slack_max]
    if {![string is double -strict $setup] || abs($setup) > 1e20} continue
    puts [format "Timing: %s, %s mode, net %s: worst setup slack %.1f ps, hold %.1f ps" \
      $label $mode $name $setup [get_property $driver slack_min]]
  }
}
