# Spare cells for metal-only changes

# Kinds and counts of one cluster
set ::spare_mix {
  INVx1_ASAP7_75t_L   2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  NAND3x1_ASAP7_75t_L 1
  NOR3x1_ASAP7_75t_L  1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L  1
  XOR2x2_ASAP7_75t_L  1
  XNOR2x2_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L  1
}
set ::spare_tie TIELOx1_ASAP7_75t_L
set ::spare_tie_fanout 8

if {![info exists ::env(SPARE_LIST)] || $::env(SPARE_LIST) eq ""} {
  error "spare_cells.tcl: SPARE_LIST is not set"
}
if {![info exists ::env(SPARE_PITCH)] || ![string is double -strict $::env(SPARE_PITCH)]} {
  error "spare_cells.tcl: SPARE_PITCH is not set to a number of um"
}

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDefUnits]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $::spare_dbu)}]
set spare_reach [expr {$spare_pitch / 4}]
set spare_halo_x [expr {round($::env(MACRO_HALO_X) * $::spare_dbu)}]
set spare_halo_y [expr {round($::env(MACRO_HALO_Y) * $::spare_dbu)}]
set spare_cells_before [llength [$::spare_block getInsts]]

proc spare_um {value} {
  return [format %.3f [expr {double($value) / $::spare_dbu}]]
}

proc spare_thousands {number} {
  while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
  return $number
}

# Find the main clock: the mux output, else the net on most ungated registers
proc spare_clock_net {block} {
  foreach inst [$block getInsts] {
    if {![regexp {(^|[./])u_clock_mux$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [list [$iterm getNet] "[$inst getName] output"]
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict incr counts [[$clock getNet] getName]
  }
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set net [$block findNet $name]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} { set gated 1 }
    }
    if {!$gated} { return [list $net "$count ungated registers"] }
  }
  return {}
}

lassign [spare_clock_net $::spare_block] spare_clock spare_clock_how
if {$spare_clock eq ""} {
  error "spare_cells.tcl: found no main clock net for the spare flops"
}
puts "Spares: clock net [$spare_clock getName] found by $spare_clock_how"

# Gather the row lines: free intervals per row y, less fixed cells, halos and blockages
set spare_row_height 0
set spare_site_width 0
set spare_lines {}
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spare_row_height [[$row getSite] getHeight]
  set spare_site_width [[$row getSite] getWidth]
  dict lappend spare_lines $y [list [$box xMin] [$box xMax]]
  dict set spare_orients $y [$row getOrient]
  if {[lindex [$row getOrigin] 0] % $spare_site_width} {
    error "spare_cells.tcl: row [$row getName] is off the common site grid"
  }
}

set spare_blocked {}
proc spare_block_area {blocked_name lines height x0 y0 x1 y1} {
  upvar $blocked_name blocked
  dict for {y intervals} $lines {
    if {$y < $y1 && $y + $height > $y0} { dict lappend blocked $y [list $x0 $x1] }
  }
}
foreach inst [$::spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set halo [$inst getHalo]
    set dx $spare_halo_x; set dy $spare_halo_y
    if {$halo ne "NULL"} {
      set dx [expr {max($dx, [$halo xMin], [$halo xMax])}]
      set dy [expr {max($dy, [$halo yMin], [$halo yMax])}]
    }
    set x0 [expr {$x0 - $dx}]; set x1 [expr {$x1 + $dx}]
    set y0 [expr {$y0 - $dy}]; set y1 [expr {$y1 + $dy}]
  }
  spare_block_area spare_blocked $spare_lines $spare_row_height $x0 $y0 $x1 $y1
}
foreach blockage [$::spare_block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} continue
  set box [$blockage getBBox]
  spare_block_area spare_blocked $spare_lines $spare_row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Subtract sorted x ranges from sorted intervals
proc spare_subtract {intervals ranges} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    foreach range $ranges {
      lassign $range c d
      if {$d <= $a || $c >= $b} continue
      if {$c > $a} { lappend result [list $a $c] }
      set a [expr {max($a, $d)}]
      if {$a >= $b} break
    }
    if {$a < $b} { lappend result [list $a $b] }
  }
  return $result
}

set spare_free {}
dict for {y intervals} $spare_lines {
  set ranges {}
  if {[dict exists $spare_blocked $y]} { set ranges [lsort -integer -index 0 [dict get $spare_blocked $y]] }
  dict set spare_free $y [spare_subtract $intervals $ranges]
}
set spare_ys [lsort -integer [dict keys $spare_free]]

# Intersect the free intervals of several row lines
proc spare_intersect {first second} {
  set result {}
  foreach one $first {
    lassign $one a b
    foreach other $second {
      lassign $other c d
      set low [expr {max($a, $c)}]
      set high [expr {min($b, $d)}]
      if {$low < $high} { lappend result [list $low $high] }
    }
  }
  return $result
}

# Split a cluster's cells into rows, widest first onto the shortest row
proc spare_split {cells count} {
  set rows [lrepeat $count {}]
  set widths [lrepeat $count 0]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set shortest 0
    for {set i 1} {$i < $count} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $shortest]} { set shortest $i }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 1]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Find the nearest free spot for a cluster of cells around a point
proc spare_spot {free ys height site cells cx cy reach} {
  set best {}
  foreach count {3 4 2} {
    lassign [spare_split $cells $count] rows width
    for {set j 0} {$j + $count <= [llength $ys]} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + $count - 1}]]
      if {$top - $bottom != ($count - 1) * $height} continue
      set band_y [expr {($bottom + $top + $height) / 2.0}]
      if {abs($band_y - $cy) > $reach} continue
      set common [dict get $free $bottom]
      for {set k 1} {$k < $count} {incr k} {
        set common [spare_intersect $common [dict get $free [lindex $ys [expr {$j + $k}]]]]
      }
      foreach interval $common {
        lassign $interval a b
        set low [expr {($a + $site - 1) / $site * $site}]
        set high [expr {($b - $width) / $site * $site}]
        if {$low > $high} continue
        set x [expr {round(($cx - $width / 2.0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set shift [expr {hypot($x + $width / 2.0 - $cx, $band_y - $cy)}]
        if {$shift <= $reach && ($best eq "" || $shift < [lindex $best 0])} {
          set best [list $shift $x $j $rows $width $band_y]
        }
      }
    }
  }
  return $best
}

# List the cells of one cluster, with enough tie cells for its inputs
set spare_db [ord::get_db]
set spare_cells {}
set spare_inputs 0
foreach {kind count} $::spare_mix {
  set master [$spare_db findMaster $kind]
  if {$master eq "NULL"} { error "spare_cells.tcl: no cell $kind in the library" }
  for {set n 0} {$n < $count} {incr n} { lappend spare_cells [list $kind [$master getWidth] $n] }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr spare_inputs $count }
  }
}
set spare_ties [expr {($spare_inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
set tie_master [$spare_db findMaster $::spare_tie]
if {$tie_master eq "NULL"} { error "spare_cells.tcl: no cell $::spare_tie in the library" }
for {set n 0} {$n < $spare_ties} {incr n} { lappend spare_cells [list $::spare_tie [$tie_master getWidth] $n] }

# Name a kind by its function, less drive and flavor
proc spare_word {kind} {
  regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_} $kind -> function
  return [string tolower $function]
}

# Measure the farthest row location from a cluster centre, on every n-th row line
proc spare_farthest {lines height centres step every} {
  set farthest 0
  set where {}
  set index 0
  set window [expr {(40.0 * $::spare_dbu) ** 2}]
  foreach y [lsort -integer [dict keys $lines]] {
    if {[incr index] % $every} continue
    set row_y [expr {$y + $height / 2.0}]

    # Skip centres over 40 um off in y, which can only overstate the distance
    set near {}
    foreach centre $centres {
      set dy2 [expr {($row_y - [lindex $centre 1]) ** 2}]
      if {$dy2 < $window} { lappend near [lindex $centre 0] $dy2 }
    }
    if {![llength $near]} {
      foreach centre $centres { lappend near [lindex $centre 0] [expr {($row_y - [lindex $centre 1]) ** 2}] }
    }
    foreach interval [dict get $lines $y] {
      lassign $interval a b
      for {set x $a} {1} {set x [expr {min($x + $step, $b)}]} {
        set best Inf
        foreach {cx dy2} $near {
          set d2 [expr {($x - $cx) ** 2 + $dy2}]
          if {$d2 < $best} { set best $d2 }
        }
        if {$best > $farthest} {
          set farthest $best
          set where [list $x $row_y]
        }
        if {$x >= $b} break
      }
    }
  }
  return [list [expr {sqrt($farthest)}] {*}$where]
}

# Find a spot for each point of a grid at an offset, from just outside the core
proc spare_grid {free ys height site cells core pitch reach offset_x offset_y} {
  set spots {}
  for {set y [expr {[$core yMin] - $pitch + $offset_y}]} {$y <= [$core yMax] + $reach} {incr y $pitch} {
    for {set x [expr {[$core xMin] - $pitch + $offset_x}]} {$x <= [$core xMax] + $reach} {incr x $pitch} {
      set spot [spare_spot $free $ys $height $site $cells $x $y $reach]
      if {$spot ne ""} { lappend spots [list $x $y {*}$spot] }
    }
  }
  return $spots
}

# Try grid offsets in eighths of the pitch, keep the one with the best cover
set core [$::spare_block getCoreArea]
set best {}
set offsets [lmap step {0 1 2 3 4 5 6 7} { expr {$step * $spare_pitch / 8} }]
foreach offset_y $offsets {
  foreach offset_x $offsets {
    set spots [spare_grid $spare_free $spare_ys $spare_row_height $spare_site_width $spare_cells $core \
      $spare_pitch $spare_reach $offset_x $offset_y]
    set centres [lmap spot $spots { list [expr {[lindex $spot 3] + [lindex $spot 6] / 2.0}] [lindex $spot 7] }]
    set farthest [lindex [spare_farthest $spare_lines $spare_row_height $centres [expr {2 * $::spare_dbu}] 4] 0]
    set score [expr {round($farthest / ($::spare_dbu / 2.0))}]
    if {$best eq "" || $score < [lindex $best 0] || ($score == [lindex $best 0] && [llength $spots] < [llength [lindex $best 1]])} {
      set best [list $score $spots $offset_x $offset_y]
    }
  }
}
lassign $best score spots offset_x offset_y
puts "Spares: grid of [spare_um $spare_pitch] um at offset ([spare_um $offset_x], [spare_um $offset_y]) um, [llength $spots] points with free rows near them"

# Create the clusters
set spare_centres {}
set spare_rows {}
set spare_fixed {}
set shifted 0
set cluster 0
foreach point $spots {
  set spot [spare_spot $spare_free $spare_ys $spare_row_height $spare_site_width $spare_cells {*}[lrange $point 0 1] $spare_reach]
  if {$spot eq ""} continue
  lassign $spot shift x j rows width band_y
  if {$shift > $spare_site_width * 2} { incr shifted }
  set name [format c%02d $cluster]

  # Create the cells row by row, abutted from the left
  for {set k 0} {$k < [llength $rows]} {incr k} {
    set y [lindex $spare_ys [expr {$j + $k}]]
    set orient [dict get $spare_orients $y]
    set left $x
    foreach cell [lindex $rows $k] {
      lassign $cell kind cell_width n
      set word [spare_word $kind]
      set inst_name spare_${name}_${word}_$n
      if {[$::spare_block findInst $inst_name] ne "NULL"} { error "spare_cells.tcl: $inst_name exists already" }
      set inst [odb::dbInst_create $::spare_block [$spare_db findMaster $kind] $inst_name]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      lappend spare_rows [list $inst_name $kind $name [spare_um $left] [spare_um $y] $orient]
      dict set cluster_insts $word $n $inst
      incr left $cell_width
    }
    dict set spare_free $y [spare_subtract [dict get $spare_free $y] [list [list $x [expr {$x + $width}]]]]
  }

  # Tie the inputs low, at most a fanout per tie cell
  set load 0
  foreach {kind count} $::spare_mix {
    set word [spare_word $kind]
    for {set n 0} {$n < $count} {incr n} {
      set inst [dict get $cluster_insts $word $n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $spare_clock
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set tie_index [expr {$load / $::spare_tie_fanout}]
        set tie_net [$::spare_block findNet spare_${name}_tie_$tie_index]
        if {$tie_net eq "NULL"} {
          set tie_net [odb::dbNet_create $::spare_block spare_${name}_tie_$tie_index]
          [[dict get $cluster_insts tielo $tie_index] findITerm L] connect $tie_net
          lappend spare_fixed $tie_net
        }
        $iterm connect $tie_net
        incr load
      }
      if {![[$inst getMaster] isSequential]} { lappend spare_fixed $inst }
    }
  }
  dict for {n tie} [dict get $cluster_insts tielo] { lappend spare_fixed $tie }

  lappend spare_centres [list [expr {$x + $width / 2.0}] $band_y]
  unset cluster_insts
  incr cluster
}
set spare_gates [expr {[llength $spare_rows] - $cluster * $spare_ties}]
puts "Spares: $shifted clusters shifted off their grid points onto free rows"
puts [format "Spares: %d clusters, %d cells (%.2f%% of %s), %d tie cells" $cluster $spare_gates \
  [expr {100.0 * $spare_gates / $spare_cells_before}] [spare_thousands $spare_cells_before] [expr {$cluster * $spare_ties}]]
if {!$cluster} { error "spare_cells.tcl: no room for any cluster" }

# Measure the farthest row location from a cluster
lassign [spare_farthest $spare_lines $spare_row_height $spare_centres $::spare_dbu 1] farthest far_x far_y
puts [format "Spares: farthest row location %.1f um from a cluster, at (%.1f, %.1f)" \
  [expr {$farthest / $::spare_dbu}] [expr {$far_x / $::spare_dbu}] [expr {$far_y / $::spare_dbu}]]

# Write the list
set channel [open $::env(SPARE_LIST) w]
puts $channel "instance,master,cluster,x_um,y_um,orient"
foreach row $spare_rows { puts $channel [join $row ,] }
close $channel
puts "Spares: list of [llength $spare_rows] cells written to $::env(SPARE_LIST)"

# Join the new cells to the supplies, then mark gates, ties and tie nets
# dont_touch. The marks come last: a dont_touch cell or net refuses new connections.
global_connect
foreach object $spare_fixed { $object setDoNotTouch 1 }
puts "Spares: [llength $spare_fixed] gates, tie cells and tie nets set dont_touch"
