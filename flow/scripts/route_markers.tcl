# Router markers on the L die

# Split a DRC report into markers that lie between a port and the notch, and
# all others. The router counts the outside of a rectilinear die as an
# obstruction, so each pin on the notch's edges gets a short and an
# end-of-line marker against it, boxes no wider than 2 nm across the edge. Nothing is
# drawn there: sign-off's checker runs afresh and sees the die as it is.
# Corners in um: the notch's inner corner and the die's far corner.
proc route_markers_split {report notch_x notch_y die_x die_y ports} {
  set channel [open $report r]
  set lines [split [read $channel] \n]
  close $channel
  set edge 0
  set others {}
  set total 0
  set type ""
  set sources ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
      incr total
      set sources ""
      continue
    }
    if {[regexp {^srcs:\s*(.*)$} $line -> sources]} continue
    if {![string match bbox* $line]} continue
    if {![regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)$} $line \
        -> x1 y1 x2 y2 layer]} {
      error "route markers: line does not parse: $line"
    }
    set net ""
    set on_edge 0
    if {[regexp {^net:(\S+) obstruction:$} $sources -> net] && $net in $ports} {
      set tolerance 0.0015
      if {abs($x1 - $notch_x) < $tolerance && abs($x2 - $notch_x) < $tolerance && $y1 >= $notch_y - $tolerance && $y2 <= $die_y + $tolerance} {
        set on_edge 1
      }
      if {abs($y1 - $notch_y) < $tolerance && abs($y2 - $notch_y) < $tolerance && $x1 >= $notch_x - $tolerance && $x2 <= $die_x + $tolerance} {
        set on_edge 1
      }
    }
    if {$on_edge} {
      incr edge
    } else {
      lappend others "$type $sources $layer ($x1, $y1)"
    }
  }
  if {$edge + [llength $others] != $total} {
    error "route markers: $total markers in $report, [expr {$edge + [llength $others]}] with a place"
  }
  return [list $total $edge $others]
}

# Markers of the router that count as violations: all of them on the
# rectangle, all but those between a port and the notch on the L. The report
# must hold every marker that the router counts.
proc route_violations {report expected} {
  if {$expected == 0} { return 0 }
  if {$::env(DIE_SHAPE) ne "L"} { return $expected }
  if {![file exists $report]} { error "route markers: no report $report for $expected markers" }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch_x [expr {([$die xMin] + round((1.0 - $::env(NOTCH_WIDTH_SHARE)) * [$die dx])) / double($dbu)}]
  set notch_y [expr {([$die yMin] + round((1.0 - $::env(NOTCH_HEIGHT_SHARE)) * [$die dy])) / double($dbu)}]
  set ports [lmap term [$block getBTerms] { $term getName }]
  lassign [route_markers_split $report $notch_x $notch_y [expr {[$die xMax] / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}] $ports] total edge others
  if {$total != $expected} { error "route markers: $total markers in $report, where the router counts $expected" }
  puts "Route markers: $total, of which $edge between a port and the notch and [llength $others] others"
  foreach marker [lrange $others 0 9] { puts "Route markers: $marker" }
  return [llength $others]
}
