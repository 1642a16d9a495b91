# Move one spare cell by a site

set block [ord::get_db_block]
set channel [open $::env(SPARE_LIST) r]
set name [lindex [split [lindex [split [read $channel] \n] 1] ,] 0]
close $channel
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "Fault: no $name to move"
  exit 1
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y

# Free the cell to move it, then fix it again: a FIRM cell keeps its place
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM
puts "Fault: $name moved one site to the right"
