# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set trunk [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
set inverter [$db findMaster $::env(SCAN_ENABLE_INVERTER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set trunk_fanout $::env(SCAN_ENABLE_TRUNK_FANOUT)

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a cell driven by a net, at a place, and give it an output net
proc add_cell {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {$input ne ""} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Take apart the buffers and inverters that placement put on the enable. Each
# load is kept with its polarity, so logic that reads the inverse still does.
proc collect_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      set output [[$inst findITerm Y] getNet]
      set next [expr {$kind eq "INV" ? !$polarity : $polarity}]
      if {$output ne "NULL"} {
        lappend loads {*}[collect_loads $output $next]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$port eq "NULL"} { error "scan_enable_tree.tcl: the design has no $::env(SCAN_ENABLE_PORT) port" }
set root [$port getNet]
if {$root eq "NULL"} { error "scan_enable_tree.tcl: $::env(SCAN_ENABLE_PORT) drives nothing" }
set before [llength [$block getInsts]]
set loads [collect_loads $root 0]
puts "Scan: [expr {$before - [llength [$block getInsts]]}] buffers and inverters taken off $::env(SCAN_ENABLE_PORT), [llength $loads] pins"

# The port buffer sits at the pin
set pin [$port getBBox]
set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set port_buffer [add_cell $block $trunk scan_enable_port $root $port_x [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set top [[$port_buffer findITerm Y] getNet]

# Loads that read the inverse share one inverter, which counts as a load itself
set sinks {}
set inverted {}
foreach entry $loads {
  lassign $entry iterm polarity
  $iterm disconnect
  if {$polarity} { lappend inverted $iterm } else { lappend sinks $iterm }
}
if {[llength $inverted]} {
  lassign [center_of [[lindex $inverted 0] getInst]] x y
  set inverse [add_cell $block $inverter scan_enable_inverse "" $x $y]
  foreach iterm $inverted { $iterm connect [[$inverse findITerm Y] getNet] }
  lappend sinks [$inverse findITerm A]
}

# Group loads into columns, then into runs of at most fanout loads along each column
proc clusters {loads fanout} {
  set count [llength $loads]
  set groups [expr {max(1, int(ceil(double($count) / $fanout)))}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set result {}
  set loads [lsort -integer -index 1 $loads]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $loads [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    for {set i 0} {$i < [llength $column]} {incr i $fanout} {
      lappend result [lrange $column $i [expr {$i + $fanout - 1}]]
    }
  }
  return $result
}

# Build levels from the loads up, until the port buffer drives at most a trunk
# fanout of cells. Above the leaves, stronger buffers drive fewer and closer
# loads. The enable is constant in both modes, so no timing repair ever sizes
# this tree, and its slew must be met here.
set level_loads [lmap iterm $sinks { concat [list $iterm] [center_of [$iterm getInst]] }]
set level 0
set level_fanout $fanout
set level_master $buffer
while {[llength $level_loads] > $trunk_fanout} {
  set parents {}
  set index 0
  foreach group [clusters $level_loads $level_fanout] {
    set x 0
    set y 0
    foreach entry $group { incr x [lindex $entry 1]; incr y [lindex $entry 2] }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set inst [add_cell $block $level_master "scan_enable_tree_${level}_$index" "" $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach entry $group { [lindex $entry 0] connect $net }
    lappend parents [list [$inst findITerm A] $x $y]
    incr index
  }
  puts "Scan: scan enable level $level has $index [$level_master getName]"
  set level_loads $parents
  set level_fanout $trunk_fanout
  set level_master $trunk
  incr level
}
foreach entry $level_loads { [lindex $entry 0] connect $top }
puts "Scan: $::env(SCAN_ENABLE_PORT) reaches [llength $sinks] pins through a port buffer and $level levels"

# Keep the tree's cells as built where asked. The enable is constant in both
# modes, so the routed layout's slew checks skip it, and a repair at global
# route once sized the port buffer down on an estimate, after which the
# extracted slew passed the 320 ps limit by 37 ps. Nets stay free, so repair
# can still buffer a long one.
if {[info exists ::env(SCAN_ENABLE_DONT_TOUCH)] && $::env(SCAN_ENABLE_DONT_TOUCH) == 1} {
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Scan: $kept cells of the scan enable tree set dont_touch"
}

# Join the new cells to the supplies
global_connect
