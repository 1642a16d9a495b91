# Macro clocks and timing repair behind the clock tree

set block [ord::get_db_block]

# Find the nets of the ungated tree, from the root net through tree buffers
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $found
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each macro clock pin on the leaf net whose register is nearest to it,
# one pin a leaf. A leaf that took four macro pins had 116 ps clock-pin
# slew at the typical corner, as the tree was sized before they were added.
set root [$block findNet [lindex $::macro_clock_pins 0 1]]
if {$root eq "NULL"} { error "post_cts.tcl: the macros' clock net is gone" }
set leaves {}
foreach net [tree_nets $root] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[center_of [[$iterm getInst] getBBox]]]
    }
  }
}
if {![llength $leaves]} { error "post_cts.tcl: no register on the ungated tree" }
set hung {}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  lassign [center_of [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $hung [$net getName]]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts.tcl: fewer leaf nets than macro clock pins" }
  $iterm connect $best
  dict lappend hung [$best getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
dict for {net pins} $hung {
  puts "Clock: [llength $pins] macro clock pins on leaf net $net"
}

# Order the scan chains along the clock leaves, so that shift hops stay
# between registers of one leaf or of neighbouring ones
source [file join [file dirname [info script]] scan_order.tcl]

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps before repair"

# Repair setup at both corners
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper -setup

# Repair hold with the kit's delay cells allowed for this step only. Most hold
# misses are scan shift hops from one register's output straight into the next
# one's scan input, which the kit's buffers pad a few ps at a time.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps after repair"
