# Netlist cells against the technology set-up

lassign $argv lists netlist
if {$lists eq "" || $netlist eq ""} {
  puts "Error: usage tclsh scripts/check_cells.tcl LISTS_DIR NETLIST.v|DESIGN.def"
  exit 1
}
if {![file exists $netlist]} {
  puts "Cells: FAIL no file $netlist"
  exit 1
}

proc read_names {path} {
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc list_files {kinds} {
  return [join [lmap kind $kinds { string cat $kind .txt }] {, }]
}

# Read the lists
foreach kind {logic scan clock_tree clock_gate hold tie filler tap macro dont_use} {
  set path [file join $lists $kind.txt]
  if {![file exists $path]} {
    puts "Cells: FAIL the technology set-up has no $kind list ($path)"
    exit 1
  }
  set listed($kind) [read_names $path]
}

# Lists that each role draws on. Hold repair may swap a port buffer for a
# delay cell, so port buffers draw on the hold list too.
set role_lists {
  clock-tree {clock_tree}
  hold-repair {hold}
  port-buffer {logic hold}
  tie {tie}
  filler {filler}
  tap {tap}
  logic {logic scan clock_gate macro}
}
dict for {role kinds} $role_lists {
  set allowed($role) {}
  foreach kind $kinds {
    foreach name $listed($kind) { dict set allowed($role) $name 1 }
  }
}

# Role by the name that the adding step gives: the tree builder's clkbuf_
# and clkload, cts.tcl's scan_clk_port, hold repair's hold, the port buffers'
# input and output, fill's FILLER_, and tapcell's TAP_ and PHY_. Ties carry
# no name of their own (synthesis numbers them, the tie repair names them
# after a load), so any other tie cell is a tie, within the tie list's drive
# and flavor. The rest is logic.
proc role_of {name cell} {
  set name [string trimleft $name \\]
  if {[regexp {^(clkbuf_|clkload[0-9]|scan_clk_port$)} $name]} { return clock-tree }
  if {[regexp {^hold[0-9]+$} $name]} { return hold-repair }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port-buffer }
  if {[string match FILLER_* $name]} { return filler }
  if {[regexp {^(TAP_|PHY_)} $name]} { return tap }
  if {[string match TIE* $cell]} { return tie }
  return logic
}

# Read the instances: Verilog 'CELL name (' or DEF '- name CELL'
set channel [open $netlist r]
set text [read $channel]
close $channel
set instances {}
if {[string match *.def $netlist]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "END COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts "Cells: FAIL $netlist has no COMPONENTS section"
    exit 1
  }
  set section [string range $text $start $end]
  if {![regexp {COMPONENTS\s+([0-9]+)} $section -> declared]} {
    puts "Cells: FAIL $netlist declares no component count"
    exit 1
  }
  foreach {match name cell} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} $section] {
    lappend instances $name $cell
  }
  if {[llength $instances] / 2 != $declared} {
    puts "Cells: FAIL read [expr {[llength $instances] / 2}] components of the $declared that $netlist declares"
    exit 1
  }
} else {
  foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    lappend instances $name $cell
  }
}
unset text
if {![llength $instances]} {
  puts "Cells: FAIL no instances read from $netlist"
  exit 1
}
puts "Cells: [expr {[llength $instances] / 2}] instances in $netlist"

# Check each instance against its role's lists
set counts {}
set outside {}
foreach {name cell} $instances {
  set role [role_of $name $cell]
  dict incr counts $role
  if {![dict exists $allowed($role) $cell]} { dict lappend outside [list $role $cell] [string trimleft $name \\] }
}
dict for {role kinds} $role_lists {
  if {[dict exists $counts $role]} { puts [format "Cells:   %-11s %7d against %s" $role [dict get $counts $role] [list_files $kinds]] }
}

set failed 0
dict for {key names} $outside {
  lassign $key role cell
  set barred ""
  foreach pattern $listed(dont_use) {
    if {[string match $pattern $cell]} { set barred ", a don't-use cell," }
  }
  set count [llength $names]
  puts "Cells: FAIL $count $role [expr {$count == 1 ? "instance" : "instances"}] of $cell$barred outside\
    [list_files [dict get $role_lists $role]]: [join [lrange $names 0 2] {, }][expr {$count > 3 ? " and more" : ""}]"
  incr failed $count
}

# Count SLVT over every standard cell instance of the file, fill and taps included
set slvt 0
set standard 0
foreach {name cell} $instances {
  if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
  if {[string match *_ASAP7_75t_* $cell]} { incr standard }
}
set slvt_share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
puts [format "Cells: SLVT %.1f%%, %d of %d standard cell instances" $slvt_share $slvt $standard]
if {$slvt_share > 28.0} {
  puts [format "Cells: FAIL SLVT %.1f%% exceeds 28%% of the instances" $slvt_share]
  incr failed
}

if {$failed} {
  puts "Cells: FAIL [file tail $netlist]"
  exit 1
}
puts "Cells: PASS [file tail $netlist], every instance within its role's lists"
