# Spoiled routed database for the ECO

set ::check_name "ECO spoil"
foreach name {SPOIL_DB_IN SPOIL_DB_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO spoil: FAIL $name is not set"
    exit 1
  }
}
set work_dir [file dirname [file normalize $::env(SPOIL_DB_OUT)]]
file mkdir $work_dir
set ::env(DESIGN_DB) $::env(SPOIL_DB_IN)
source [file join [file dirname [info script]] .. .. scripts timing_setup.tcl]
read_mode func
set block [ord::get_db_block]

# Time the routed layout on its extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work_dir/spoil_input.spef
foreach corner {slow fast} { read_spef -corner $corner $work_dir/spoil_input.spef }
puts [format "ECO spoil: input worst setup slack %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Group the allowed logic cells by function: the name less its drive and Vt
set channel [open $::env(PLATFORM_DIR)/lists/logic.txt r]
set logic_cells [split [string trim [read $channel]] \n]
close $channel
set families {}
foreach name $logic_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && [regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|SL)$} $name -> function]} {
    dict lappend families $function $master
  }
}

# Name a master's function: its name less drive and Vt
proc function_of {master} {
  if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> function]} {
    return $function
  }
  return ""
}

# Find the narrowest allowed master of the same function, the LVT one first
proc smallest_of {master} {
  set function [function_of $master]
  if {$function eq "" || ![dict exists $::families $function]} { return $master }
  set best $master
  foreach candidate [dict get $::families $function] {
    set width [$candidate getWidth]
    set best_width [$best getWidth]
    if {$width < $best_width || ($width == $best_width && [string match *_L [$candidate getName]]
        && ![string match *_L [$best getName]])} {
      set best $candidate
    }
  }
  return $best
}

# Collect the cells along the worst paths of one kind
proc path_cells {delay count} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && $inst ni $cells} { lappend cells $inst }
    }
  }
  return $cells
}

# Tell logic cells from registers, hold cells and the rest
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && [function_of $master] ne ""
    && ![string match HB* [$master getName]]}]
}

# Take the fillers out and open an incremental global route
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched {}

# Downsize every logic cell on the three worst setup paths to its narrowest form
set resized 0
foreach inst [path_cells max 3] {
  if {![is_logic $inst]} continue
  set master [$inst getMaster]
  set smallest [smallest_of $master]
  if {$smallest eq $master} continue
  puts "ECO spoil: [$inst getName] [$master getName] -> [$smallest getName]"
  $inst swapMaster $smallest
  lappend touched $inst
  incr resized
}

# Remove the hold delay cells on the worst hold paths at the fast corner
set removed 0
set destroyed {}
foreach inst [path_cells min 50] {
  if {$removed >= 4 || ![string match HB* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
    lappend touched [$iterm getInst]
  }
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] ne $inst} { lappend touched [$iterm getInst] }
  }
  puts "ECO spoil: removed [$inst getName] [[$inst getMaster] getName]"
  lappend destroyed $inst
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

# Shrink the driver of the widest buffered net to the narrowest buffer
set widest ""
set widest_loads 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads [llength [$net getITerms]]
  if {$loads <= $widest_loads} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set widest $iterm
      set widest_loads $loads
    }
  }
}
if {$widest ne ""} {
  set driver [$widest getInst]
  set master [$driver getMaster]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  puts "ECO spoil: [$driver getName] [$master getName] -> BUFx2_ASAP7_75t_L, driving $widest_loads pins of [[$widest getNet] getName]"
  $driver swapMaster $buffer
  lappend touched $driver
}
puts "ECO spoil: $resized cells downsized, $removed hold cells removed"
if {!$resized || !$removed} {
  puts "ECO spoil: FAIL found nothing to spoil"
  exit 1
}

# Route the nets of the edited cells again
set nets {}
foreach inst $touched {
  if {$inst in $destroyed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO spoil: [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $work_dir/spoil_route_drc.rpt -verbose 1
source [file join [file dirname [info script]] .. .. flow scripts route_markers.tcl]
set route_violations [route_violations $work_dir/spoil_route_drc.rpt [detailed_route_num_drvs]]
set channel [open $::env(PLATFORM_DIR)/lists/filler.txt r]
filler_placement [split [string trim [read $channel]] \n]
close $channel
global_connect

# Time the spoiled layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work_dir/spoil_output.spef
foreach corner {slow fast} { read_spef -corner $corner $work_dir/spoil_output.spef }
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO spoil: spoiled worst setup slack %.1f ps, hold %.1f ps, %d max slew, %d max capacitance violations, %d routing violations" \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $route_violations]
write_db $::env(SPOIL_DB_OUT)
puts "ECO spoil: written to $::env(SPOIL_DB_OUT)"

# Check that the layout misses setup and hold but routes clean
if {$setup >= 0 || $hold >= 0} {
  puts "ECO spoil: FAIL the spoiled layout meets setup or hold"
  exit 1
}
if {$route_violations > 0} {
  puts "ECO spoil: FAIL the spoiled layout has $route_violations routing violations"
  exit 1
}
