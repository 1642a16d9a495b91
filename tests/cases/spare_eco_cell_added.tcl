# Add one buffer, placed and unconnected

set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_added_buffer]
$inst setLocation 20000 20250
$inst setPlacementStatus PLACED
puts "Fault: fault_added_buffer added at (20.000, 20.250)"
