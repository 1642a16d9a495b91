# Fault: a routed DEF that lost the wires of ten nets

set lost 0
foreach net [[ord::get_db_block] getNets] {
  if {$lost == 10} break
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr lost
}
puts "Read back: wires of $lost nets taken away"
