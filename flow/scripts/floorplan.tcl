# L-shaped floorplan

source [file join [file dirname [info script]] outline.tcl]
global outline
outline_read
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $outline(notch) notch_x1 notch_y1 notch_x2 notch_y2
lassign $outline(core_notch) core_notch_x core_notch_y
puts "Floorplan: die [to_um $outline(width)] x [to_um $outline(height)] um, notch from ([to_um $notch_x1], [to_um $notch_y1])"

# Cut the rows back to the L
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $core_notch_y || [$box xMax] <= $core_notch_x} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {($core_notch_x - $x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
  incr cut
}
puts "Floorplan: $cut rows cut back to x = [to_um $core_notch_x] um"

# Draw the die as the L itself where asked. The database takes a
# rectilinear die only from DEF.
if {$::env(DIE_SHAPE) eq "L"} {
  lassign $outline(die) die_x1 die_y1 die_x2 die_y2
  set die_def [file join $::env(RESULTS_DIR) die_area.def]
  set channel [open $die_def w]
  puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $channel "DESIGN [$block getName] ;\nUNITS DISTANCE MICRONS $outline(dbu) ;"
  puts $channel "DIEAREA ( $die_x1 $die_y1 ) ( $die_x2 $die_y1 ) ( $die_x2 $notch_y1 ) ( $notch_x1 $notch_y1 ) ( $notch_x1 $die_y2 ) ( $die_x1 $die_y2 ) ;"
  puts $channel "END DESIGN"
  close $channel
  read_def -floorplan_initialize $die_def
  puts "Floorplan: L-shaped die area with its notch from ([to_um $notch_x1], [to_um $notch_y1]) to ([to_um $die_x2], [to_um $die_y2])"
} elseif {$::env(DIE_SHAPE) ne "rectangle"} {
  error "DIE_SHAPE is $::env(DIE_SHAPE), not L or rectangle"
}

# Keep cells out of the notch and its margin
odb::dbBlockage_create $block $core_notch_x $core_notch_y $notch_x2 $notch_y2

# On the bounding box, keep wires out of the notch on every layer. The
# obstruction stands back from the inner edges by a little more than the wire
# spacing, so that the pins that touch those edges are not too near it. The L
# needs none: the notch lies outside its die.
if {$::env(DIE_SHAPE) eq "rectangle"} {
  set gap [um $::env(NOTCH_OBSTRUCTION_GAP)]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {$notch_x1 + $gap}] [expr {$notch_y1 + $gap}] $notch_x2 $notch_y2
  }
}

# Thin out the cells at the notch's inside corner, where the read paths turn
set radius [um $::env(CORNER_KEEPOUT_RADIUS)]
set density $::env(CORNER_KEEPOUT_DENSITY)
foreach box [list \
    [list [expr {$core_notch_x - $radius}] [expr {$core_notch_y - $radius}] [expr {$core_notch_x + $radius}] $core_notch_y] \
    [list [expr {$core_notch_x - $radius}] $core_notch_y $core_notch_x [expr {$core_notch_y + $radius}]]] {
  set partial [odb::dbBlockage_create $block {*}$box]
  $partial setMaxDensity $density
}
puts "Floorplan: corner blockage of [to_um $radius] um at $density% density"

puts "Floorplan: L-shaped core of [format %.1f [outline_core_area]] um2"

source [file join [file dirname [info script]] pins.tcl]
