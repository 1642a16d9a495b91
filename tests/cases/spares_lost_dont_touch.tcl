# Clear dont_touch on one spare gate

set block [ord::get_db_block]
set channel [open $::env(SPARE_LIST) r]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

# Take the first listed gate: no tie cell, no flop
set inst NULL
foreach line $lines {
  lassign [split $line ,] name master
  if {[string match TIELO* $master]} continue
  set candidate [$block findInst $name]
  if {$candidate ne "NULL" && ![[$candidate getMaster] isSequential]} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  puts "Fault: no spare gate to clear"
  exit 1
}

# Clear the mark as a DEF read-back does
$inst setDoNotTouch 0
puts "Fault: dont_touch cleared on [$inst getName]"
