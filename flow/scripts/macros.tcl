# Buffer tiles, two macros each

source [file join [file dirname [info script]] outline.tcl]
global outline
outline_read
set block [ord::get_db_block]
lassign $outline(die) die_x1 die_y1 die_x2 die_y2
lassign $outline(core) core_x1 core_y1 core_x2 core_y2
lassign $outline(core_notch) core_notch_x core_notch_y
set site_width $outline(site_width)
set row_height $outline(row_height)

proc snap {value step origin} {
  return [expr {$origin + int(round(double($value - $origin) / $step)) * $step}]
}
proc snap_down {value step origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}
proc snap_up {value step origin} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

# Find the input port that feeds a pin, walking back through cells
proc source_port {iterm pattern} {
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} { return [$bterm getName] }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Find the macros and tell each one's port and half by its write data
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BUFFER_MACRO)} continue
  set port ""
  set half ""
  foreach bit {0 63} {
    set iterm [$inst findITerm "wdata_in\[$bit\]"]
    set source [source_port $iterm {*_rx_data\[*\]}]
    if {![regexp {^([a-z0-9]+)_rx_data\[([0-9]+)\]$} $source -> prefix index]} {
      error "macros.tcl: no receive data port feeds [$inst getName] wdata_in\[$bit\]"
    }
    set this_half [expr {$index < 64 ? "low" : "high"}]
    if {($port ne "" && $port ne $prefix) || ($half ne "" && $half ne $this_half)} {
      error "macros.tcl: [$inst getName] is fed by more than one port or half"
    }
    set port $prefix
    set half $this_half
  }
  if {[dict exists $tiles $port $half]} { error "macros.tcl: two $half macros for port $port" }
  dict set tiles $port $half $inst
  puts "Macros: [$inst getName] holds the $half half of port $port"
}
if {[llength $::env(TILE_PLACES)] % 3} { error "macros.tcl: TILE_PLACES does not hold three words a tile" }
set expected [expr {[llength $::env(TILE_PLACES)] / 3}]
if {[dict size $tiles] != $expected} { error "macros.tcl: [dict size $tiles] buffer tiles found, $expected places in TILE_PLACES" }

# Tile size: the low macro is mirrored so that both pin edges face the channel
set master [[dict get [lindex [dict values $tiles] 0] low] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [um $::env(MACRO_CHANNEL)]
set right_offset [expr {[snap_up [expr {$macro_width + $channel}] $site_width 0]}]
set tile_width [expr {$right_offset + $macro_width}]
set tile_height $macro_height
set width $outline(width)
set height $outline(height)

# Tile places, lower-left corners on the site and row grid: against the core's
# edge and centred at the share of the die along it
set places {}
set sides {}
foreach {port side share} $::env(TILE_PLACES) {
  if {![dict exists $tiles $port]} { error "macros.tcl: no macros hold port $port of TILE_PLACES" }
  set x [snap [expr {$die_x1 + $share * $width - $tile_width / 2}] $site_width $core_x1]
  set y [snap [expr {$die_y1 + $share * $height - $tile_height / 2}] $row_height $core_y1]
  switch $side {
    west { set x $core_x1 }
    east { set x [snap_down [expr {$core_x2 - $tile_width}] $site_width $core_x1] }
    notch_west { set x [snap_down [expr {$core_notch_x - $tile_width}] $site_width $core_x1] }
    south { set y $core_y1 }
    north { set y [snap_down [expr {$core_y2 - $tile_height}] $row_height $core_y1] }
    notch_south { set y [snap_down [expr {$core_notch_y - $tile_height}] $row_height $core_y1] }
    default { error "macros.tcl: $side in TILE_PLACES is no edge of the L" }
  }
  dict set places $port [list $x $y]
  dict set sides $port $side
}

# Move each tile to the nearest row at which the macros' M4 pins lie on M4
# tracks. The router finds no access to pins between tracks.
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set pin_y ""
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $pin_layer} { set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]; break }
    }
    if {$pin_y ne ""} break
  }
  if {$pin_y ne ""} break
}
if {$pin_y eq ""} { error "macros.tcl: $::env(BUFFER_MACRO) has no M4 pin" }
proc on_track {y moves row_height pin_y track_origin track_pitch} {
  foreach move $moves {
    set candidate [expr {$y + $move * $row_height}]
    if {($candidate + $pin_y - $track_origin) % $track_pitch == 0} { return $candidate }
  }
  error "macros.tcl: no row near [to_um $y] um puts the macro pins on tracks"
}

# Tiles on the south edge only move up, those under the north edge or the notch only down
set nearest {0}
set up {0}
set down {0}
for {set rows 1} {$rows <= 8} {incr rows} {
  lappend nearest -$rows $rows
  lappend up $rows
  lappend down -$rows
}
set moves [dict create south $up north $down notch_south $down west $nearest east $nearest notch_west $nearest]
dict for {port place} $places {
  lassign $place x y
  set tracked [on_track $y [dict get $moves [dict get $sides $port]] $row_height $pin_y $track_origin $track_pitch]
  dict set places $port [list $x $tracked]
}

# Give every tile the pin position of the west tile against the M5 tracks, on a
# grid of whole sites and whole M5 pitches from the core edge. The router left
# spacing faults at the pins of macros that sat at other places between tracks.
set access_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step $site_width
while {$step % $access_pitch} { incr step $site_width }
dict for {port place} $places {
  lassign $place x y
  set snapped [expr {[dict get $sides $port] in {east notch_west} ? [snap_down $x $step $core_x1] : [snap $x $step $core_x1]}]
  dict set places $port [list $snapped $y]
}

set halo_x [um $::env(MACRO_HALO_X)]
set halo_y [um $::env(MACRO_HALO_Y)]
dict for {port place} $places {
  lassign $place x y
  foreach {half orient offset} [list low MY 0 high R0 $right_offset] {
    set inst [dict get $tiles $port $half]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
  puts "Macros: tile $port at ([to_um $x], [to_um $y]) um, [to_um $tile_width] x [to_um $tile_height] um"
}
