# Utilization of the L and the outline for the target

source [file join [file dirname [info script]] outline.tcl]
global outline
outline_read
set block [ord::get_db_block]

# Area of the scan netlist: standard cells and macros, before taps and repair
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($outline(dbu) * $outline(dbu))}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [outline_core_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The bounding box of the plan's shape (W = 1.6 H) that gives the target: the
# L-shaped core is (W - 2m)(H - 2m) less the notch, a share of W H
set target $::env(TARGET_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
set margin [to_um [expr {[lindex $outline(core) 0] - [lindex $outline(die) 0]}]]
set needed [expr {($cell_area + $macro_area) / ($target / 100.0)}]
set a [expr {$aspect - $notch_share * $aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {$aspect * $height}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, L-shaped core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]
puts [format "Outline: %.0f%% would take FLOORPLAN_WIDTH=%.2f FLOORPLAN_HEIGHT=%.2f" $target $width $height]
