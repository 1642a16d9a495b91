# Netlist cells against the technology set-up

lassign $argv lists netlist
if {$lists eq "" || $netlist eq ""} {
  puts "Error: usage tclsh scripts/check_cells.tcl LISTS_DIR NETLIST.v|DESIGN.def"
  exit 1
}

proc read_names {path} {
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Allowed cells, by the first list that names them
set allowed {}
foreach kind {logic scan clock_tree clock_gate hold tie filler tap macro} {
  set path [file join $lists $kind.txt]
  if {![file exists $path]} {
    puts "Error: the technology set-up has no $kind list ($path)"
    exit 1
  }
  foreach name [read_names $path] {
    if {![dict exists $allowed $name]} { dict set allowed $name $kind }
  }
}
puts "Cells: [dict size $allowed] cells allowed by the technology set-up"

# Read the instances: Verilog 'CELL name (' or DEF '- name CELL'
set channel [open $netlist r]
set text [read $channel]
close $channel
set instances {}
if {[string match *.def $netlist]} {
  set start [string first "COMPONENTS " $text]
  set end [string first "END COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts "Error: $netlist has no COMPONENTS section"
    exit 1
  }
  foreach {match name cell} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
    lappend instances $name $cell
  }
} else {
  foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    lappend instances $name $cell
  }
}
if {![llength $instances]} {
  puts "Error: no instances read from $netlist"
  exit 1
}

set bad {}
set counts {}
foreach {name cell} $instances {
  if {[dict exists $allowed $cell]} {
    dict incr counts [dict get $allowed $cell]
  } else {
    dict lappend bad $cell $name
  }
}
puts "Cells: [expr {[llength $instances] / 2}] instances in $netlist"
dict for {kind count} $counts { puts "Cells:   $count from the $kind list" }

# Report the flavor mix: SLVT at most 28% of instances
set slvt 0
set standard 0
foreach {name cell} $instances {
  if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
  if {[string match *_ASAP7_75t_* $cell]} { incr standard }
}
set slvt_share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
puts [format "Cells: SLVT %.1f%% of %d standard cell instances" $slvt_share $standard]
if {$slvt_share > 28.0} {
  puts "Error: SLVT exceeds 28% of the instances"
  dict set bad SLVT {}
}

if {[dict size $bad]} {
  dict for {cell names} $bad {
    if {[llength $names]} { puts "Error: [llength $names] instances of $cell, outside every list, such as [lindex $names 0]" }
  }
  puts "Cells: FAIL"
  exit 1
}
puts "Cells: PASS"
