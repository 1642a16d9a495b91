# Pin placement by edge

global outline
set block [ord::get_db_block]
lassign $outline(die) die_x1 die_y1 die_x2 die_y2
lassign $outline(notch) notch_x1 notch_y1
set clearance [um $::env(PIN_CORNER_CLEARANCE)]
set pin_length $::env(PIN_LENGTH)

# Order of the signals of a network port: the receive side, then the transmit side
proc port_rank {name} {
  set order {rx_valid rx_eop rx_vc rx_data rx_credit tx_credit tx_valid tx_eop tx_vc tx_data}
  regexp {^[a-z0-9]+_([a-z]+_[a-z]+)(?:\[([0-9]+)\])?$} $name -> field bit
  set rank [lsearch $order $field]
  if {$rank < 0} { set rank 99 }
  if {$bit eq ""} { set bit 0 }
  return [expr {$rank * 1000 + $bit}]
}

proc north_rank {name} {
  set order {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata
             rst_n clk scan_clk test_mode scan_en scan_in scan_out}
  regexp {^([a-z_]+?)(?:\[([0-9]+)\])?$} $name -> field bit
  set rank [lsearch $order $field]
  if {$rank < 0} { error "pins.tcl: no place on the north edge for $name" }
  if {$bit eq ""} { set bit 0 }
  return [expr {$rank * 1000 + $bit}]
}

# Edges: name, layer, fixed coordinate, start, end, the way the pin faces, ports
set edges [list \
  [list ll0 M5 $notch_y1 [expr {$notch_x1 + $clearance}] [expr {$die_x2 - $clearance}] north {ll0_*}] \
  [list ll1 M4 $notch_x1 [expr {$notch_y1 + $clearance}] [expr {$die_y2 - $clearance}] east {ll1_*}] \
  [list tw M4 $die_x1 [expr {$die_y1 + $clearance}] [expr {$die_y2 - $clearance}] west {tw_*}] \
  [list mc0 M5 $die_y1 [expr {$die_x1 + $clearance}] [expr {($die_x1 + $die_x2) / 2 - $clearance}] south {mc0_*}] \
  [list mc1 M5 $die_y1 [expr {($die_x1 + $die_x2) / 2 + $clearance}] [expr {$die_x2 - $clearance}] south {mc1_*}] \
  [list north M5 $die_y2 [expr {$die_x1 + $clearance}] [expr {$notch_x1 - $clearance}] north *]]

# Sort the ports onto their edges
set placed {}
foreach edge $edges {
  lassign $edge side layer fixed start end facing patterns
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; dict set placed $name $side; break }
    }
  }
  if {$side eq "north"} {
    set names [lsort -command {apply {{a b} { expr {[north_rank $a] - [north_rank $b]} }}} $names]
  } else {
    set names [lsort -command {apply {{a b} { expr {[port_rank $a] - [port_rank $b]} }}} $names]
  }
  if {![llength $names]} { error "pins.tcl: no ports for the $side edge" }

  # Spread the pins evenly, on whole tracks of the layer
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set step [expr {(($end - $start) / [llength $names]) / $pitch * $pitch}]
  if {$step < 2 * $pitch} { error "pins.tcl: [llength $names] pins do not fit on the $side edge" }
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
  puts "Pins: [llength $names] on the $side edge ($layer, [format %.3f [to_um $step]] um apart)"
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins.tcl: [$bterm getName] has no edge"
  }
}
