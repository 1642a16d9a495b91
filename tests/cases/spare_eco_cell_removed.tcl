# Remove one filler cell

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} break
}
set name [$inst getName]
odb::dbInst_destroy $inst
puts "Fault: filler $name removed"
