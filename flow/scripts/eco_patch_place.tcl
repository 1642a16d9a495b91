# Placement of the patch's new cells

set start_time [clock seconds]
foreach name {STEP_DB_IN STEP_DB_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch place: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(STEP_DB_IN)
set block [ord::get_db_block]

proc fail {message} {
  puts "Patch place: FAIL $message"
  exit 1
}

# Take the fillers out and note where every cell stands
remove_fillers
set new_cells {}
set before {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  } else {
    dict set before [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "Patch place: [llength $new_cells] cells to place"

# Centre of a placed cell or a port
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start each new cell at the centroid of the pins it connects to. A cell
# whose nets reach only other new cells waits for them, so chains of new
# cells start from their placed ends.
set waiting $new_cells
set starts {}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lappend points [centre [$other_inst getBBox]]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getBBox] ne "NULL"} { lappend points [centre [$bterm getBBox]] }
      }
    }
    if {![llength $points]} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {$x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set starts [$inst getName] [list $x $y]
  }
  if {[llength $still] == [llength $waiting]} {
    fail "[join [lmap inst $still { $inst getName }] {, }] connect to no placed cell or port"
  }
  set waiting $still
}

# Legalize the new cells alone, every other cell locked. A patch without new
# cells only loses its fillers here.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $starts [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed 0
if {[llength $new_cells]} { set failed [catch { detailed_placement } message] }
foreach inst $locked { $inst setPlacementStatus PLACED }
if {$failed} { fail "detailed placement: $message" }
if {[catch { check_placement -verbose } message]} { fail "placement check: $message" }

# Check that no other cell moved, and report where the new ones went
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "Patch place: [$inst getName] moved"
    incr moved
  }
}
if {$moved} { fail "$moved cells of the routed design moved" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [dict get $starts [$inst getName]] start_x start_y
  lassign [$inst getLocation] x y
  puts [format "Patch place: %s %s at (%.3f, %.3f) um, %.3f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($units)}]]
}

write_db $::env(STEP_DB_OUT)
puts "Patch place: written to $::env(STEP_DB_OUT) in [expr {[clock seconds] - $start_time}] s"
