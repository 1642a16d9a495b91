# Global against detailed route length

proc stop {message} {
  puts "Route excess: FAIL $message"
  exit 1
}
foreach name {PLATFORM_DIR BUFFER_MACRO GLOBAL_DB ROUTED_DB LAYER_RC_FILE WORK_DIR PATH_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {GLOBAL_DB ROUTED_DB LAYER_RC_FILE} {
  if {![file readable $::env($name)]} { stop "cannot read $::env($name)" }
}
set work_dir [file normalize $::env(WORK_DIR)]
file mkdir $work_dir
set layers {M2 M3 M4 M5 M6 M7}

# Net kinds that carry routed wire
proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Measure the detailed routes in a session of their own, as one session holds one database
if {![info exists ::env(EXCESS_STEP)]} {
  set ::env(EXCESS_STEP) detailed
  puts "Route excess: measuring the detailed routes of $::env(ROUTED_DB)"
  if {[catch {
    exec [info nameofexecutable] -exit -no_init -threads [thread_count] [file normalize [info script]] >@ stdout 2>@ stderr
  } message]} {
    stop "the detailed route session stopped: $message"
  }
  set ::env(EXCESS_STEP) global
}

if {$::env(EXCESS_STEP) eq "detailed"} {
  read_db $::env(ROUTED_DB)
  set names {}
  foreach net [routed_nets [ord::get_db_block]] {
    if {[$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  report_wire_length -net $names -detailed_route -verbose -file $work_dir/detailed.txt > /dev/null
  puts "Route excess: detailed lengths of [llength $names] nets written"
  exit 0
}

# Time the global route as the path correlation does
set ::check_name "Route excess"
set ::env(DESIGN_DB) $::env(GLOBAL_DB)
source [file join [file dirname [info script]] timing_setup.tcl]
read_mode func
set ::env(LAYER_PARASITICS_FILE) $::env(LAYER_RC_FILE)
source $::repo/flow/scripts/grt_parasitics.tcl
estimate_parasitics -global_routing
set block [ord::get_db_block]

# Note the gcell size
set grid_x [[$block getGCellGrid] getGridX]
if {[llength $grid_x] < 2} { stop "the database holds no gcell grid" }
set channel [open $work_dir/gcell.txt w]
puts $channel [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
puts $channel [$block getDbUnitsPerMicron]
close $channel

# List the nets of the worst setup paths, and of their launch clock paths
proc clock_nets_above {iterm} {
  set nets {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} break
    lappend nets [$net getName]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set iterm NULL
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] eq "CLOCK"} { set iterm $input }
    }
  }
  return $nets
}

set path_count $::env(PATH_COUNT)
set path_nets {}
set clock_nets {}
set count 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  incr count
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} { dict set path_nets [get_full_name $net] 1 }
  }
  set start [$block findITerm [get_full_name [get_property $path_end startpoint]]]
  if {$start eq "NULL"} continue
  foreach iterm [[$start getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach name [clock_nets_above $iterm] { dict set clock_nets $name 1 }
  }
}
if {$count < $path_count} { stop "only $count setup paths found, $path_count expected" }
set channel [open $work_dir/path_nets.txt w]
foreach name [dict keys $path_nets] { puts $channel "data $name" }
foreach name [dict keys $clock_nets] { puts $channel "clock $name" }
close $channel
puts "Route excess: $count paths, [dict size $path_nets] data nets, [dict size $clock_nets] launch clock nets"

# Write each net's kind and pin places
set names {}
set channel [open $work_dir/nets.txt w]
foreach net [routed_nets $block] {
  set places {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend places [expr {round($x)}] [expr {round($y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts $channel "[$net getName] [$net getSigType] $places"
  lappend names [$net getName]
}
close $channel

# Write the global routes: their segments, and the lengths as the router reports them
write_global_route_segments $work_dir/segments.txt
report_wire_length -net $names -global_route -verbose -file $work_dir/reported.txt > /dev/null

# Write the estimate, and again with each layer's capacitance taken out in
# turn, so that the change gives the length that the estimate puts on the layer
set layer_values {}
set channel [open $::env(LAYER_RC_FILE) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set layer_values $layer [list $r $c]
  }
}
close $channel
set channel [open $work_dir/layer_c.txt w]
foreach layer $layers {
  if {![dict exists $layer_values $layer]} { stop "$::env(LAYER_RC_FILE) sets no values for $layer" }
  puts $channel "$layer [lindex [dict get $layer_values $layer] 1]"
}
close $channel

proc write_estimate {name} {
  estimate_parasitics -global_routing -spef_file $::work_dir/$name.spef
  file delete $::work_dir/${name}_fast.spef
}
write_estimate estimate
foreach layer $layers {
  lassign [dict get $layer_values $layer] resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  write_estimate estimate_without_$layer
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
puts "Route excess: global routes and estimates written to $work_dir"
