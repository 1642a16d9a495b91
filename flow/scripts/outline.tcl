# Outline geometry shared by the floorplan hooks and checks

# Give the L in microns from the die and the environment
proc outline_read {} {
  global outline
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]

  set outline(dbu) $dbu
  set outline(die) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set outline(core) [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set outline(site_width) [$site getWidth]
  set outline(row_height) [$site getHeight]
  set outline(site) $site

  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set outline(width) $width
  set outline(height) $height

  # The notch sits at the given shares of the die, and the core keeps its
  # margin along the notch's inner edges too, snapped to the site and row grid
  set notch_x [expr {[$die xMin] + round((1.0 - $::env(NOTCH_WIDTH_SHARE)) * $width)}]
  set notch_y [expr {[$die yMin] + round((1.0 - $::env(NOTCH_HEIGHT_SHARE)) * $height)}]
  set outline(notch) [list $notch_x $notch_y [$die xMax] [$die yMax]]
  set margin_x [expr {[$core xMin] - [$die xMin]}]
  set margin_y [expr {[$core yMin] - [$die yMin]}]
  set sites [expr {($notch_x - $margin_x - [$core xMin]) / $outline(site_width)}]
  set rows [expr {($notch_y - $margin_y - [$core yMin]) / $outline(row_height)}]
  set core_notch_x [expr {[$core xMin] + $sites * $outline(site_width)}]
  set core_notch_y [expr {[$core yMin] + $rows * $outline(row_height)}]
  set outline(core_notch) [list $core_notch_x $core_notch_y [$die xMax] [$die yMax]]
  return [array get outline]
}

proc um {value} {
  global outline
  return [expr {round($value * $outline(dbu))}]
}

proc to_um {value} {
  global outline
  return [expr {double($value) / $outline(dbu)}]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Area of the L-shaped core in square microns
proc outline_core_area {} {
  global outline
  lassign $outline(core) x1 y1 x2 y2
  lassign $outline(core_notch) nx1 ny1
  set full [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set cut [expr {double($x2 - $nx1) * ($y2 - $ny1)}]
  return [expr {($full - $cut) / ($outline(dbu) * $outline(dbu))}]
}
