# Lose one spare cell

set block [ord::get_db_block]
set channel [open $::env(SPARE_LIST) r]
set name [lindex [split [lindex [split [read $channel] \n] 1] ,] 0]
close $channel
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "Fault: no $name to remove"
  exit 1
}

# Clear dont_touch on the cell and its tie nets first: neither lets go otherwise
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inst
puts "Fault: $name removed"
