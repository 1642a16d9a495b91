# Take the wires off one leaf net of the clock tree

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [$net getWire] ne "NULL"} break
}
odb::dbWire_destroy [$net getWire]
puts "Fault: wires of [$net getName] removed"
