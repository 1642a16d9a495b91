# Path delay error by stage

proc stop {message} {
  puts "Path error: FAIL $message"
  exit 1
}
foreach name {PLATFORM_DIR BUFFER_MACRO GLOBAL_DB ROUTED_DB LAYER_RC_FILE SPEF_SLOW SPEF_FAST WORK_DIR PATH_COUNT ERROR_PATH_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {GLOBAL_DB ROUTED_DB LAYER_RC_FILE SPEF_SLOW SPEF_FAST} {
  if {![file readable $::env($name)]} { stop "cannot read $::env($name)" }
}
set work_dir [file normalize $::env(WORK_DIR)]
set script_dir [file dirname [file normalize [info script]]]

# Measure the detailed routes of the path nets in a session of their own, as one session holds one database
if {[info exists ::env(ERROR_STEP)] && $::env(ERROR_STEP) eq "detailed"} {
  read_db $::env(ROUTED_DB)
  set channel [open $work_dir/nets.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  report_wire_length -net $names -detailed_route -verbose -file $work_dir/detailed.txt > /dev/null
  puts "Path error: detailed lengths of [llength $names] nets written"
  exit 0
}

file mkdir $work_dir
set ::check_name "Path error"
set ::env(DESIGN_DB) $::env(GLOBAL_DB)
source [file join $script_dir timing_setup.tcl]

# Rows of the arrival section of a full path report
# Pin rows are {in|out pin edge slew} and net rows {net name}.
proc report_rows {path} {
  set rows {}
  set section 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "*data arrival time*" $line]} { set section 2; break }
    if {[string match "-----*" $line]} { set section 1; continue }
    if {!$section} continue
    if {[regexp {^\s+(\S+) \(net\)\s*$} $line -> net]} {
      lappend rows [list net $net]
    } elseif {[regexp {^\s*([-0-9. ]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin cell]} {
      set values [regexp -all -inline {\S+} $numbers]
      if {[llength $values] == 3} { lappend rows [list in $pin $edge [lindex $values 0]] }
      if {[llength $values] == 4} { lappend rows [list out $pin $edge [lindex $values 1]] }
    }
  }
  close $channel
  if {$section != 2} { stop "$path holds no data arrival section" }
  return $rows
}

# Time the global route as the path correlation does, and keep the estimate as SPEF
read_mode func
set ::env(LAYER_PARASITICS_FILE) $::env(LAYER_RC_FILE)
source $::repo/flow/scripts/grt_parasitics.tcl
estimate_parasitics -global_routing
estimate_parasitics -global_routing -spef_file $work_dir/estimate.spef
file delete $work_dir/estimate_fast.spef
if {![file exists $work_dir/estimate_slow.spef]} { stop "the estimate wrote no estimate_slow.spef" }

# List the worst setup paths at global route
set path_count $::env(PATH_COUNT)
set paths {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
    [get_property [lindex [get_property $path_end points] end] arrival]]
}
if {[llength $paths] < $path_count} { stop "only [llength $paths] setup paths found, $path_count expected" }
puts "Path error: [llength $paths] worst setup paths at global route"

# Rank them by their error against extraction
read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
set ranked {}
foreach entry $paths {
  lassign $entry start end arrival
  set found [find_timing_paths -path_delay max -scenes slow -from $start -to $end -endpoint_path_count 1]
  if {![llength $found]} { stop "no extracted path from [get_full_name $start] to [get_full_name $end]" }
  set extracted [get_property [lindex [get_property [lindex $found 0] points] end] arrival]
  lappend ranked [list {*}$entry [expr {$arrival - $extracted}]]
}
set worst [lrange [lsort -real -decreasing -index 3 $ranked] 0 [expr {$::env(ERROR_PATH_COUNT) - 1}]]

# Take each path's pins and slews from the estimate read back
read_spef -corner slow $work_dir/estimate_slow.spef
proc report_path {name start end through} {
  report_checks -path_delay max -scenes slow -from $start {*}$through -to $end \
    -format full_clock_expanded -fields {slew cap input_pin net} -digits 3 -no_line_splits > $::work_dir/$name.rpt
}
set channel [open $work_dir/paths.txt w]
set selected {}
set nets {}
set slews {}
set index 0
foreach entry $worst {
  lassign $entry start end arrival
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  report_path base_$index $start $end {}
  set through {}
  set after_start 0
  foreach row [report_rows $work_dir/base_$index.rpt] {
    lassign $row kind pin edge slew
    if {$kind eq "net"} { dict set nets $pin 1; continue }
    if {$kind eq "in"} { dict set slews "$pin $edge" $slew }
    if {$after_start && $pin ne $end_name} {
      lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
    }
    if {$pin eq $start_name} { set after_start 1 }
  }
  if {!$after_start} { stop "the report of path $index does not pass its startpoint $start_name" }
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -from $start {*}$through -to $end] 0]
  set read_back [get_property [lindex [get_property $path_end points] end] arrival]
  if {abs($read_back - $arrival) > 0.05} {
    stop [format "the estimate read back times path %d at %.2f ps, not %.2f ps" $index $read_back $arrival]
  }
  puts $channel "$index $start_name $end_name"
  lappend selected [list $start $end $through]
  incr index
}
close $channel
set channel [open $work_dir/nets.txt w]
puts $channel [join [dict keys $nets] \n]
close $channel
puts "Path error: $index paths of the largest error, [dict size $nets] nets"

# Write the layer capacitances
set channel [open $::env(LAYER_RC_FILE)]
set layer_c [open $work_dir/layer_c.txt w]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)} $line -> layer value]} {
    puts $layer_c "$layer $value"
  }
}
close $layer_c
close $channel

# Cut the path nets out of both SPEFs, once as they are and once without resistance
foreach {source name} [list $work_dir/estimate_slow.spef estimate $::env(SPEF_SLOW) extracted] {
  if {[catch {
    exec python3 $script_dir/path_error.py subset $source $work_dir/nets.txt $work_dir/${name}_nets.spef \
      $work_dir/${name}_no_r.spef >@ stdout 2>@ stderr
  } message]} {
    stop "cutting the path nets out of $source failed: $message"
  }
}

# Report the paths through the same pins under each set of parasitics
proc report_all {tag} {
  set index 0
  foreach entry $::selected {
    report_path ${tag}_$index {*}$entry
    incr index
  }
  puts "Path error: paths reported with $tag parasitics"
}
report_all estimate
read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
report_all extracted

# Impose the estimate's slews on every input pin of the paths
dict for {key slew} $slews {
  lassign $key pin edge
  set_assigned_transition [expr {$edge eq "^" ? "-rise" : "-fall"}] -scene slow -max $slew [get_pins $pin]
}
report_all extracted_slew
read_spef -corner slow $work_dir/extracted_no_r.spef
report_all extracted_slew_no_r
read_spef -corner slow $work_dir/estimate_no_r.spef
report_all estimate_slew_no_r

# Measure the detailed routes
set ::env(ERROR_STEP) detailed
if {[catch {
  exec [info nameofexecutable] -exit -no_init -threads [thread_count] [file normalize [info script]] >@ stdout 2>@ stderr
} message]} {
  stop "the detailed route session stopped: $message"
}
puts "Path error: reports written to $work_dir"
