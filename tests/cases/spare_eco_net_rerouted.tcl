# Take the wires off one logic net that the patch does not name

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {![string match _00* [$net getName]] || [$net getITermCount] < 3} continue
  set plain 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SI SE} || [string match spare_* [[$iterm getInst] getName]]} { set plain 0 }
  }
  if {$plain} break
}
odb::dbWire_destroy [$net getWire]
puts "Fault: wires of [$net getName] removed"
