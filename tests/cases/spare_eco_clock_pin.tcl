# Move one register's clock pin to another leaf of the tree

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} { lappend leaves $net }
  if {[llength $leaves] == 2} break
}
lassign $leaves from to
foreach iterm [$from getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} break
}
$iterm disconnect
$iterm connect $to
puts "Fault: [[$iterm getInst] getName]/CLK moved from [$from getName] to [$to getName]"
