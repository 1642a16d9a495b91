# Scan chains by clock leaf

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set channel [open $::env(PLATFORM_LISTS)/scan.txt r]
set scan_masters [string trim [read $channel]]
close $channel

# Group the scan flops by the clock net at their pins
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue

  # Leave spare flops off the chains
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "scan_order.tcl: [$inst getName] has no clock" }
  set box [$inst getBBox]
  dict lappend groups [$clock getName] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr count
}
if {$count < $chains} { error "scan_order.tcl: $count scan flops for $chains chains" }

# Each leaf with its centre
set leaves {}
dict for {net flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set size [llength $flops]
  lappend leaves [list $net [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
}

# Cut the die into strips of whole leaves with about equal flop counts. Each
# strip is walked down its west half and back up its east half, so both ends
# of a chain lie near the north edge, where the scan ports are.
set leaves [lsort -integer -index 1 $leaves]
set strips {}
set strip {}
set filled 0
foreach leaf $leaves {
  lappend strip $leaf
  incr filled [lindex $leaf 3]
  if {$filled >= ([llength $strips] + 1) * $count / $chains && [llength $strips] < $chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
if {[llength $strip]} { lappend strips $strip }

# Order the flops of one leaf by nearest neighbour from the point given
proc leaf_walk {flops x y} {
  set walk {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk [lindex $flop 0]
    lassign [lrange $flop 1 2] x y
  }
  return $walk
}

set die [$block getDieArea]
set order {}
set x [$die xMin]
set y [$die yMax]
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $strip $half end]]
  foreach leaf [concat $west $east] {
    set flops [dict get $groups [lindex $leaf 0]]
    set walk [leaf_walk $flops $x $y]
    lappend order {*}$walk
    set box [[lindex $walk end] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $order] != $count} { error "scan_order.tcl: [llength $order] flops ordered of $count" }

# Scan ports in order along the edge
proc ports_by_x {block pattern} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]
}
set inputs [ports_by_x $block "$::env(SCAN_IN_PORT)\\\[*\\\]"]
set outputs [ports_by_x $block "$::env(SCAN_OUT_PORT)\\\[*\\\]"]
if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
  error "scan_order.tcl: [llength $inputs] scan inputs and [llength $outputs] scan outputs for $chains chains"
}

# Keep the port buffers. A chain starts on the net behind its input's buffer
# and ends on the input pin of its output's buffer.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set starts {}
foreach input $inputs {
  set net [$input getNet]
  if {$net eq "NULL"} { error "scan_order.tcl: [$input getName] is not connected" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend starts $net
}
set ends {}
foreach output $outputs {
  set net [$output getNet]
  set end $output
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set end [[$iterm getInst] findITerm A] }
    }
  }
  lappend ends $end
}

# Take every scan input and chain end off its old chain
foreach flop $order {
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} { $si disconnect }
}
foreach end $ends {
  if {[$end getNet] ne "NULL"} { $end disconnect }
}

proc net_of {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Stitch the new order into chains of equal length
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set net [lindex $starts $chain]
  foreach flop [lrange $order $first $last] {
    [$flop findITerm SI] connect $net
    set net [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }
  [lindex $ends $chain] connect $net
  lappend lengths [expr {$last - $first + 1}]
}

# Remove buffers left driving nothing, and nets with a driver alone
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {$loads} continue
    foreach driver $drivers {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    set changed 1
  }
}
puts "Scan: $count flops of [dict size $groups] clock leaves in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $removed stranded buffers removed"
