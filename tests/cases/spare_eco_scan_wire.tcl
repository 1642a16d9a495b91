# Take the wires off one net of a scan chain

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} break
}
set net [$iterm getNet]
odb::dbWire_destroy [$net getWire]
puts "Fault: wires of scan net [$net getName] removed"
