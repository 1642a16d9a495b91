# Pin placement by edge

global outline
set block [ord::get_db_block]
lassign $outline(die) die_x1 die_y1 die_x2 die_y2
lassign $outline(notch) notch_x1 notch_y1
set clearance [um $::env(PIN_CORNER_CLEARANCE)]
set pin_length $::env(PIN_LENGTH)

# Rank of a port in an order list, by its name without the bit index, whole or after its prefix
proc pin_rank {name order} {
  if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> stem bit]} { error "pins.tcl: cannot read the port name $name" }
  set rank [lsearch -exact $order $stem]
  if {$rank < 0} { set rank [lsearch -exact $order [regsub {^[^_]*_} $stem ""]] }
  if {$rank < 0} { error "pins.tcl: $name is missing from its order list" }
  if {$bit eq ""} { set bit 0 }
  return [expr {$rank * 1000 + $bit}]
}

# Edges of the L: fixed coordinate, start, end, the way the pins face
set sides [dict create \
  south [list $die_y1 $die_x1 $die_x2 south] \
  east [list $die_x2 $die_y1 $notch_y1 east] \
  notch_south [list $notch_y1 $notch_x1 $die_x2 north] \
  notch_west [list $notch_x1 $notch_y1 $die_y2 east] \
  north [list $die_y2 $die_x1 $notch_x1 north] \
  west [list $die_x1 $die_y1 $die_y2 west]]

# Pin groups, each with its share of its edge
if {[llength $::env(PIN_EDGES)] % 5} { error "pins.tcl: PIN_EDGES does not hold five words a group" }
set shares {}
foreach {group side layer order pattern} $::env(PIN_EDGES) {
  if {![dict exists $sides $side]} { error "pins.tcl: $side of group $group is no edge of the L" }
  dict incr shares $side
}
set edges {}
set index {}
foreach {group side layer order pattern} $::env(PIN_EDGES) {
  lassign [dict get $sides $side] fixed low high facing
  set count [dict get $shares $side]
  dict incr index $side
  set share [expr {[dict get $index $side] - 1}]
  set start [expr {$low + ($high - $low) * $share / $count + $clearance}]
  set end [expr {$low + ($high - $low) * ($share + 1) / $count - $clearance}]
  set order_name PIN_ORDER_[string toupper $order]
  if {![info exists ::env($order_name)]} { error "pins.tcl: group $group takes its order from $order_name, which is not set" }
  set order_list $::env($order_name)
  lappend edges [list $group $layer $fixed $start $end $facing $pattern $order_list]
}

# Sort the ports onto their edges
set placed {}
foreach edge $edges {
  lassign $edge group layer fixed start end facing patterns order_list
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; dict set placed $name $group; break }
    }
  }
  set names [lsort -command [list apply {{order a b} { expr {[pin_rank $a $order] - [pin_rank $b $order]} }} $order_list] $names]
  if {![llength $names]} { error "pins.tcl: no ports for the $group edge" }

  # Spread the pins evenly, on whole tracks of the layer
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set step [expr {(($end - $start) / [llength $names]) / $pitch * $pitch}]
  if {$step < 2 * $pitch} { error "pins.tcl: [llength $names] pins do not fit on the $group edge" }
  set position [expr {$start + $step / 2}]

  # Put the first pin on a routing track, and the others follow it by whole pitches.
  # A pin between tracks cannot be reached on the preferred direction of its layer.
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$facing in {north south}} {
    lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
  } else {
    lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
  }
  set position [expr {$track_origin + (($position - $track_origin) / $track_pitch) * $track_pitch}]
  foreach name $names {
    set along [to_um $position]
    set across [to_um $fixed]
    switch $facing {
      north { set location [list $along [expr {$across - $pin_length / 2.0}]]; set size [list 0.024 $pin_length] }
      south { set location [list $along [expr {$across + $pin_length / 2.0}]]; set size [list 0.024 $pin_length] }
      east  { set location [list [expr {$across - $pin_length / 2.0}] $along]; set size [list $pin_length 0.024] }
      west  { set location [list [expr {$across + $pin_length / 2.0}] $along]; set size [list $pin_length 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr position $step
  }
  puts "Pins: [llength $names] on the $group edge ($layer, [format %.3f [to_um $step]] um apart)"
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins.tcl: [$bterm getName] has no edge"
  }
}
