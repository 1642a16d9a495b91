# Move one logic cell by a site

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[string match NAND2x1* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "Fault: [$inst getName] moved one site to the right"
