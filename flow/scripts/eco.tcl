# Post-route ECO

set start_time [clock seconds]
set ::check_name ECO
foreach name {ECO_DB_IN ECO_DB_OUT ECO_REPORT HOLD_DELAY_CELLS EXTRACT_COMMAND} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO: FAIL $name is not set"
    exit 1
  }
}
set db_in [file normalize $::env(ECO_DB_IN)]
set db_out [file normalize $::env(ECO_DB_OUT)]
if {$db_in eq $db_out} {
  puts "ECO: FAIL ECO_DB_OUT must differ from ECO_DB_IN, which is kept for a rerun"
  exit 1
}
set work_dir [file dirname [file normalize $::env(ECO_REPORT)]]
file mkdir $work_dir [file dirname $db_out]
file delete -force $db_out $::env(ECO_REPORT)

# Read the libraries of both corners, the routed database and the functional constraints
set ::env(DESIGN_DB) $db_in
source [file join [file dirname [info script]] .. .. scripts timing_setup.tcl]
read_mode func
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] route_markers.tcl]
set block [ord::get_db_block]

# Bar the kit's don't-use cells, as the flow does from the first step on
set lists $::env(PLATFORM_DIR)/lists
proc read_list {path} {
  if {![file exists $path]} { setup_fail "no cell list $path" }
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set_dont_use [get_lib_cells -quiet [read_list $lists/dont_use.txt]]

# Extract the routed wires as sign-off does, in a session of its own on the
# layout's DEF, and time both corners on them. The rules hold one model, so
# one extraction serves both corners, read for each.
proc extract {} {
  set def $::work_dir/eco.def
  set spef $::work_dir/eco.spef
  file delete -force $spef
  write_def $def
  if {[catch {exec env LAYOUT_DEF=$def SPEF_OUT=$spef {*}$::env(EXTRACT_COMMAND) > $::work_dir/extract.log 2>@1} message]} {
    error "extraction failed, see $::work_dir/extract.log"
  }
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Measure worst slack and limit violations
proc measure {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_$corner [sta::worst_slack -max -scene $corner]
    dict set figures hold_$corner [sta::worst_slack -min -scene $corner]
  }
  dict set figures setup_tns [sta::total_negative_slack -max]
  dict set figures hold_tns [sta::total_negative_slack -min]
  dict set figures max_slew [sta::max_slew_violation_count]
  dict set figures max_capacitance [sta::max_capacitance_violation_count]
  dict set figures max_fanout [sta::max_fanout_violation_count]
  return $figures
}

proc violations {figures} {
  set found {}
  foreach corner {slow fast} {
    if {[dict get $figures setup_$corner] < 0} { lappend found "setup at $corner" }
    if {[dict get $figures hold_$corner] < 0} { lappend found "hold at $corner" }
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    if {[dict get $figures $kind] > 0} { lappend found "[dict get $figures $kind] $kind" }
  }
  return $found
}

proc say_figures {when figures} {
  foreach corner {slow fast} {
    puts [format "ECO: %s, %s corner: worst setup slack %.1f ps, hold %.1f ps" $when $corner \
      [dict get $figures setup_$corner] [dict get $figures hold_$corner]]
  }
  puts [format "ECO: %s: %d max slew, %d max capacitance and %d max fanout violations" $when \
    [dict get $figures max_slew] [dict get $figures max_capacitance] [dict get $figures max_fanout]]
}

extract
set before [measure]
say_figures before $before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work_dir/limits_before.rpt
set problems [violations $before]

# Write the change report
proc write_report {lines} {
  set channel [open $::env(ECO_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}

proc figure_rows {before after} {
  set rows [list [format "%-28s %10s %10s" figure before after]]
  foreach {key label unit} {setup_slow "setup slack, slow" ps setup_fast "setup slack, fast" ps
      hold_slow "hold slack, slow" ps hold_fast "hold slack, fast" ps setup_tns "setup TNS" ps
      hold_tns "hold TNS" ps max_slew "max slew violations" "" max_capacitance "max cap violations" ""
      max_fanout "max fanout violations" ""} {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {$unit eq "ps"} {
      lappend rows [format "%-28s %10.1f %10.1f" "$label ($unit)" $old $new]
    } else {
      lappend rows [format "%-28s %10d %10d" $label $old $new]
    }
  }
  return $rows
}

# Time shift mode on the same wires, for its hold. Its constraints take the
# place of the functional ones, so this comes last.
proc shift_hold {} {
  set ::env(FLOW_MODE) shift
  read_sdc -mode shift $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  set line "Shift mode hold slack:"
  foreach corner {slow fast} {
    set slack [sta::worst_slack -min -scene $corner]
    puts [format "ECO: shift mode, %s corner: worst hold slack %.1f ps" $corner $slack]
    append line [format " %.1f ps at %s" $slack $corner]
    if {$slack < 0} { puts "ECO: shift mode misses hold at $corner, which this stage does not repair" }
  }
  return $line
}

# Copy the database through where nothing violates
if {![llength $problems]} {
  file copy -force $db_in $db_out
  write_report [list "ECO of $db_in" "Nothing to change: no setup, hold or limit violation." "" \
    {*}[figure_rows $before $before] "" [shift_hold]]
  puts "ECO: nothing to change"
  puts "ECO: database copied to $db_out in [expr {[clock seconds] - $start_time}] s"
  exit 0
}
puts "ECO: to repair: [join $problems {, }]"

# Record cells and the pins of each net, to find what the repairs change
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set state [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Pin shapes of a master, to tell a resize that keeps the layout (a Vt swap)
# from one that moves pins
proc pin_shapes {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Nets without wires, so that the report counts what the router takes up
proc unwired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Take the fillers out and open an incremental global route
set unwired_before [unwired_nets]
remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]
set tech [ord::get_db_tech]
proc layer_name {level} { return [[$::tech findRoutingLayer $level] getName] }
set_routing_layers -signal [layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]] \
  -clock [layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]
global_route -start_incremental

# Repair limits, setup and hold on the extracted wires. Cells stay where they
# are and nothing is placed again, so the routing around them holds.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set failed ""
if {[catch {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again

  # Repair hold with the kit's delay cells allowed for this step only. Without
  # -hold_missed_only the repair also pads ends that meet the margin, which
  # added 577 cells for four failing ends in a test.
  set delay_cells [get_lib_cells -quiet $::env(HOLD_DELAY_CELLS)]
  if {![llength $delay_cells]} { error "no library cell matches HOLD_DELAY_CELLS" }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  set_dont_use $delay_cells
} message]} {
  set failed "repair: $message"
}

# Legalize the new and resized cells alone: every other cell is locked for it
set cells_repaired [cell_state]
set locked {}
dict for {name state} $cells_repaired {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} continue
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$failed eq "" && [catch { detailed_placement } message]} { set failed "placement: $message" }
foreach inst $locked { $inst setPlacementStatus PLACED }
if {$failed eq "" && [catch { check_placement -verbose } message]} { set failed "placement check: $message" }

# Sort the cells into added, removed, resized and moved
set cells_after [cell_state]
set added {}
set removed {}
set resized {}
set moved {}
set shifted_pins {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
    if {[pin_shapes [lindex $old 0]] ne [pin_shapes [lindex $state 0]]} { dict set shifted_pins $name 1 }
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
    dict set shifted_pins $name 1
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $state 0]" }
}

# Take the wires off every net whose pins changed or moved
set pins_after [net_pins]
set touched_nets 0
dict for {name pins} $pins_after {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      if {[dict exists $shifted_pins [lindex [split $pin /] 0]]} { set touched 1; break }
    }
  }
  if {!$touched} continue
  incr touched_nets
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "ECO: %d cells added, %d resized, %d removed, %d moved; %d nets with changed or moved pins" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] $touched_nets]

# Route the touched nets. The router can stop on a pin without access
# (DRT-1231) on a net that was not touched: take the wires off the nets of
# the cells it names and route once more.
proc route_touched {} {
  if {![catch { detailed_route -output_drc $::work_dir/eco_route_drc.rpt -verbose 1 } message]} { return }
  if {![string match *DRT-1231* $message]} { error $message }
  set freed 0
  foreach {match inst_name} [regexp -all -inline {No access point for ([^/\s]+)/} $message] {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {!$freed} { error $message }
  puts "ECO: the router found pins without access, $freed nets freed and routed again"
  detailed_route -output_drc $::work_dir/eco_route_drc.rpt -verbose 1
}

# The incremental global route also takes the wires off nets of resized
# cells whose pins stay, so the nets to route are counted after it.
set route_violations ""
set antenna_violations ""
if {$failed eq "" && [catch { global_route -end_incremental } message]} { set failed "global route: $message" }
set rerouted {}
foreach name [unwired_nets] {
  if {$name ni $unwired_before} { lappend rerouted $name }
}
puts "ECO: [llength $rerouted] nets to route again"
if {$failed eq "" && [catch {
  route_touched
  set route_violations [route_violations $::work_dir/eco_route_drc.rpt [detailed_route_num_drvs]]
  if {![design_is_routed]} { error "nets are left unrouted" }
  set antenna_violations [check_antennas -report_file $work_dir/eco_antennas.rpt]
} message]} {
  set failed "detailed route: $message"
}

# Fill the rows again and join the supply pins of the new cells
if {$failed eq "" && [catch {
  filler_placement [read_list $lists/filler.txt]
  global_connect
  check_placement
} message]} {
  set failed "fill: $message"
}

# Check the whole layout against the design rules
set drc_violations ""
if {$failed eq "" && [catch {
  drt::check_drc -output_file $work_dir/eco_drc.rpt
  set channel [open $work_dir/eco_drc.rpt r]
  set drc_violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  set drc_violations [route_violations $work_dir/eco_drc.rpt $drc_violations]
} message]} {
  set failed "design rule check: $message"
}

# Time the result on its own extraction
set after $before
if {$failed eq "" && [catch {
  extract
  set after [measure]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $work_dir/limits_after.rpt
} message]} {
  set failed "extraction: $message"
}
if {$failed eq ""} { say_figures after $after }
if {$route_violations ne ""} { puts "ECO: the router left $route_violations violations" }
if {$drc_violations ne ""} { puts "ECO: the design rule check found $drc_violations violations" }

# Write the result and the change report, whatever the outcome
write_db $db_out
set left {}
if {$failed eq ""} {
  set left [violations $after]
  if {$route_violations > 0} { lappend left "$route_violations routing violations" }
  if {$antenna_violations > 0} { lappend left "$antenna_violations antenna violations" }
  if {$drc_violations > 0} { lappend left "$drc_violations design rule violations" }
}
set lines [list "ECO of $db_in" "Repaired: [join $problems {, }]" ""]
lappend lines {*}[figure_rows $before $after] ""
lappend lines "Cells added: [llength $added]" {*}[lmap name $added { string cat "  " $name }]
lappend lines "Cells resized: [llength $resized]" {*}[lmap entry $resized { string cat "  " $entry }]
lappend lines "Cells removed: [llength $removed]" {*}[lmap entry $removed { string cat "  " $entry }]
lappend lines "Cells moved: [llength $moved]" {*}[lmap name $moved { string cat "  " $name }]
lappend lines "Nets routed again: [llength $rerouted]" {*}[lmap name $rerouted { string cat "  " $name }]
if {$route_violations ne ""} { lappend lines "Routing violations left: $route_violations" }
if {$antenna_violations ne ""} { lappend lines "Antenna violations: $antenna_violations" }
if {$drc_violations ne ""} { lappend lines "Design rule violations (whole layout): $drc_violations" }
if {$failed ne ""} { lappend lines "Stopped: $failed" }
if {[llength $left]} { lappend lines "Left: [join $left {, }]" }
if {$failed eq ""} { lappend lines "" [shift_hold] }
write_report $lines
puts "ECO: database written to $db_out, report in $::env(ECO_REPORT)"
puts "ECO: ran [expr {[clock seconds] - $start_time}] s"

if {$failed ne ""} {
  puts "ECO: FAIL $failed"
  exit 1
}
if {[llength $left]} {
  puts "ECO: FAIL the repairs left [join $left {, }]"
  exit 1
}
puts "ECO: PASS, no violation left"
