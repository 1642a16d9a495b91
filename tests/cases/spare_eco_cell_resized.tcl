# Resize one inverter from x1 to x2, of the same flavor

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^INVx1_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> flavor] && ![string match spare_* [$inst getName]]} break
}
$inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavor]
puts "Fault: [$inst getName] resized to INVx2_ASAP7_75t_$flavor"
