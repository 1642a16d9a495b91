# Scan chains by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set channel [open $::env(PLATFORM_LISTS)/scan.txt r]
set scan_masters [string trim [read $channel]]
close $channel

# Place once without timing, so that the chains follow the cells
log_cmd global_placement -density $::env(PLACE_DENSITY)

# Collect the scan flops with their centers
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} { error "scan_stitch.tcl: $count scan flops for $chains chains" }

# Cut the die into strips of equal flop counts. Each chain runs down the west
# half of its strip and back up the east half, so both ends come near the north edge.
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set i 0} {$i < $chains} {incr i} {
  set first [expr {$i * $count / $chains}]
  set last [expr {($i + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $strip $half end]]
  lappend strips [concat $west $east]
}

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
  error "scan_stitch.tcl: [llength $inputs] scan inputs and [llength $outputs] scan outputs for $chains chains"
}

proc net_of {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Stitch: scan input, then QN to SI along the chain, then the scan output
set lengths {}
foreach strip $strips input $inputs output $outputs {
  set net [net_of $block $input [$input getName]]
  foreach entry $strip {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # Drop the tie cell that held the scan output until now
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set ties {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  lappend lengths [llength $strip]
}
puts "Scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
