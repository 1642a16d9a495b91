# Set dont_touch on one spare flop

set block [ord::get_db_block]
set channel [open $::env(SPARE_LIST) r]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

# Take the first listed flop
set inst NULL
foreach line $lines {
  set name [lindex [split $line ,] 0]
  set candidate [$block findInst $name]
  if {$candidate ne "NULL" && [[$candidate getMaster] isSequential]} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  puts "Fault: no spare flop to mark"
  exit 1
}

$inst setDoNotTouch 1
puts "Fault: dont_touch set on [$inst getName]"
