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

# Hang each macro clock pin on the leaf net whose register is nearest to it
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
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict lappend hung [$best getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
dict for {net pins} $hung {
  puts "Clock: [llength $pins] macro clock pins on leaf net $net"
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps before repair"

# Repair setup and hold at both corners, then legalize
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps after repair"
