# Placed design against the floorplan and scan plan

foreach name {PLATFORM_DIR PLACED_DEF} {
  if {![info exists ::env($name)]} {
    puts "Floorplan check: FAIL $name is not set"
    exit 1
  }
}
set repo [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
  global failures
  puts "Floorplan check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "Floorplan check: ok $message"
}

# Settings of the flow, as make would set them, with continued lines joined
proc read_settings {path} {
  set settings {}
  set channel [open $path r]
  set text [regsub -all {\\\n\s*} [read $channel] " "]
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set flow [read_settings $repo/flow/config.mk]
set platform [read_settings $::env(PLATFORM_DIR)/config.mk]
foreach name {NOTCH_WIDTH_SHARE NOTCH_HEIGHT_SHARE SCAN_CHAINS MACRO_CHANNEL CORNER_KEEPOUT_RADIUS CORNER_KEEPOUT_DENSITY PIN_EDGES} {
  if {![dict exists $flow $name]} { fail "flow/config.mk does not set $name"; exit 1 }
}

# Routing layers: signals on M1 to M7, the grid on M8 and M9
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $platform $name]} { fail "the platform does not set $name"; continue }
  set layer [dict get $platform $name]
  set level [lsearch $layers $layer]
  if {$level < 0 || $level > 6} { fail "$name is $layer, outside M1 to M7" } else { pass "$name is $layer" }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[dict exists $flow $name]} { fail "flow/config.mk overrides $name of the technology set-up" }
}

# Design
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Floorplan check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set notch_x [expr {$die_x1 + round((1.0 - [dict get $flow NOTCH_WIDTH_SHARE]) * ($die_x2 - $die_x1))}]
set notch_y [expr {$die_y1 + round((1.0 - [dict get $flow NOTCH_HEIGHT_SHARE]) * ($die_y2 - $die_y1))}]
set notch [list $notch_x $notch_y $die_x2 $die_y2]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }
proc inside {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area ax1 ay1 ax2 ay2
  return [expr {$x1 < $ax2 && $ax1 < $x2 && $y1 < $ay2 && $ay1 < $y2}]
}
proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
puts "Floorplan check: die [um $die_x2] x [um $die_y2] um, notch from ([um $notch_x], [um $notch_y])"

# The L: the rows' bounding box less the corner where the rows stop short
set rows_in_notch 0
set line_ends {}
set core_x1 $die_x2
set core_y1 $die_y2
set core_x2 $die_x1
set core_y2 $die_y1
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  if {[inside $box $notch]} { incr rows_in_notch }
  lassign $box x1 y1 x2 y2
  set core_x1 [expr {min($core_x1, $x1)}]
  set core_y1 [expr {min($core_y1, $y1)}]
  set core_x2 [expr {max($core_x2, $x2)}]
  set core_y2 [expr {max($core_y2, $y2)}]
  if {![dict exists $line_ends $y1] || [dict get $line_ends $y1] < $x2} { dict set line_ends $y1 $x2 }
}
set short_y $core_y2
set short_x $core_x1
dict for {y end} $line_ends {
  if {$end < $core_x2} {
    set short_y [expr {min($short_y, $y)}]
    set short_x [expr {max($short_x, $end)}]
  }
}
set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1) - double($core_x2 - $short_x) * ($core_y2 - $short_y)}]
if {$rows_in_notch} { fail "$rows_in_notch rows reach into the notch" } else { pass "no row reaches into the notch" }

# Notch: no cell, pin, wire or grid shape of the router in it
set cells_in_notch 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[inside [box_of [$inst getBBox]] $notch]} { incr cells_in_notch }
}
if {$cells_in_notch} { fail "$cells_in_notch cells lie in the notch" } else { pass "no cell lies in the notch" }
set shapes_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside [box_of $box] $notch]} { incr shapes_in_notch }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [inside [box_of $wire_box] $notch]} { incr shapes_in_notch }
  }
}
if {$shapes_in_notch} { fail "$shapes_in_notch wires or grid shapes reach into the notch" } else { pass "no wire or grid shape reaches into the notch" }
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[inside [box_of $box] $notch]} { dict set blocked [[$box getTechLayer] getName] 1 }
}
set open_layers {}
foreach layer $layers {
  if {![dict exists $blocked $layer]} { lappend open_layers $layer }
}
if {[llength $open_layers]} { fail "no routing blockage over the notch on $open_layers" } else { pass "routing blockages over the notch on M1 to M9" }

# Utilization of the L: cells, taps and macros over the L-shaped core. The
# outline starts at 50%, and taps, port buffers and repair add a few points.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low 45.0
set high 65.0
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization of the L is %.1f%%, outside %.0f to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization of the L is %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
}

# Density at the notch's inside corner stays low
set radius [expr {round([dict get $flow CORNER_KEEPOUT_RADIUS] * $dbu)}]
set corner_boxes [list \
  [list [expr {$notch_x - $radius}] [expr {$notch_y - $radius}] [expr {$notch_x + $radius}] $notch_y] \
  [list [expr {$notch_x - $radius}] $notch_y $notch_x [expr {$notch_y + $radius}]]]
set corner_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set box [box_of [$inst getBBox]]
  foreach area $corner_boxes {
    if {[inside $box $area]} {
      set corner_cells [expr {$corner_cells + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
set corner_area [expr {3.0 * $radius * $radius}]
set corner_density [expr {100.0 * $corner_cells / $corner_area}]
set limit [expr {[dict get $flow CORNER_KEEPOUT_DENSITY] + 10.0}]
if {$corner_density > $limit} {
  fail [format "cell density at the notch's corner is %.1f%%, over %.0f%%" $corner_density $limit]
} else {
  pass [format "cell density at the notch's corner is %.1f%%" $corner_density]
}

# Pins on their edges: each group of PIN_EDGES on its layer, in its share of its edge
set sides [dict create \
  south [list $die_y1 $die_x1 $die_x2] \
  east [list $die_x2 $die_y1 $notch_y] \
  notch_south [list $notch_y $notch_x $die_x2] \
  notch_west [list $notch_x $notch_y $die_y2] \
  north [list $die_y2 $die_x1 $notch_x] \
  west [list $die_x1 $die_y1 $die_y2]]
set pin_edges [dict get $flow PIN_EDGES]
if {[llength $pin_edges] % 5} { fail "PIN_EDGES does not hold five words a group"; exit 1 }
set shares {}
foreach {group side layer order pattern} $pin_edges {
  if {![dict exists $sides $side]} { fail "PIN_EDGES puts group $group on $side, no edge of the L"; exit 1 }
  dict incr shares $side
}
set groups {}
set index {}
foreach {group side layer order pattern} $pin_edges {
  dict incr index $side
  lappend groups [list $pattern $group $side $layer [expr {[dict get $index $side] - 1}] [dict get $shares $side]]
}
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach entry $groups {
    if {[string match [lindex $entry 0] $name]} { lassign $entry pattern group side group_layer share count; break }
  }
  if {$group eq ""} { fail "$name is in no group of PIN_EDGES"; incr wrong_pins; continue }
  lassign [dict get $sides $side] fixed start end
  set low [expr {$start + ($end - $start) * $share / $count}]
  set high [expr {$start + ($end - $start) * ($share + 1) / $count}]
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name has no pin"; incr wrong_pins; continue }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      switch $side {
        south { set ok [expr {$y1 == $fixed && $x1 >= $low && $x2 <= $high}] }
        north - notch_south { set ok [expr {$y2 == $fixed && $x1 >= $low && $x2 <= $high}] }
        west { set ok [expr {$x1 == $fixed && $y1 >= $low && $y2 <= $high}] }
        east - notch_west { set ok [expr {$x2 == $fixed && $y1 >= $low && $y2 <= $high}] }
      }
      if {$layer ne $group_layer || [lsearch $layers $layer] > 6} { set ok 0 }
      if {!$ok} {
        if {$wrong_pins < 5} { puts "Floorplan check: $name on $layer at ([um $x1], [um $y1]) is off the $group pins of the $side edge" }
        incr wrong_pins
      }
    }
  }
}
if {$wrong_pins} { fail "$wrong_pins pins are off their edges" } else { pass "every pin on its edge" }

# Macros: R0 or MY, in tiles of two facing each other across the channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set tiles 0
set channel [expr {round([dict get $flow MACRO_CHANNEL] * $dbu)}]
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { fail "macro [$inst getName] is turned $orient" }
  if {$orient ne "MY"} continue
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && $gap >= $channel && $gap < $channel + $dbu / 10} {
      incr tiles
    }
  }
}
if {[llength $macros] != 10 || $tiles != 5} {
  fail "[llength $macros] macros in $tiles tiles, 10 macros in 5 tiles expected"
} else {
  pass "10 macros in 5 tiles, pins facing channels of [dict get $flow MACRO_CHANNEL] um"
}

# Scan chains: from each scan input through SI and QN to a scan output, also
# through the buffers, inverters and delay cells that timing repair puts on
# the way; ATPG takes the chains' inversions from the netlist
proc next_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend stops {*}[next_stops $output] }
    }
  }
  return $stops
}
# Count the scan flops, less the spare flops, which stay off the chains
# until a change stitches one in
set spare_prefix [expr {[dict exists $flow SPARE_PREFIX] ? [dict get $flow SPARE_PREFIX] : ""}]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$spare_flops > 0} { puts "Floorplan check: $spare_flops spare flops are off the chains" }
set lengths {}
set seen {}
set broken 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  while 1 {
    if {$net eq "NULL"} {
      puts "Floorplan check: the chain from [$bterm getName] ends open after $length flops"
      incr broken
      break
    }
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      puts "Floorplan check: the chain from [$bterm getName] has [llength $stops] next stops at net [$net getName]: [lmap stop $stops { expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]} }]"
      incr broken
      break
    }
    lassign [lindex $stops 0] kind what
    if {$kind eq "port"} break
    if {[dict exists $seen [$what getName]]} { incr broken; break }
    dict set seen [$what getName] 1
    incr length
    set net [[$what findITerm QN] getNet]
  }
  lappend lengths $length
}
set chains [dict get $flow SCAN_CHAINS]
if {[llength $lengths] != $chains || $broken} {
  fail "[llength $lengths] scan inputs, $broken chains broken, $chains whole chains expected"
} elseif {[dict size $seen] != $scan_flops} {
  fail "the chains hold [dict size $seen] of $scan_flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops are not balanced"
} else {
  pass "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $scan_flops scan flops"
}

if {$failures} {
  puts "Floorplan check: FAIL ($failures)"
  exit 1
}
puts "Floorplan check: PASS"
