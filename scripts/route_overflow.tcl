# Global route overflow

set path [lindex $argv 0]
if {$path eq "" || ![file exists $path]} {
  puts "Overflow check: FAIL no global route log $path"
  exit 1
}
set channel [open $path r]
set lines [split [read $channel] \n]
close $channel

# Read the last congestion table: its Total row ends with the overflow in tracks
set total ""
set table 0
foreach line $lines {
  if {[string match "*GRT-0096*" $line]} { set table 1; set total "" }
  if {$table && [regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> resource demand usage horizontal vertical overflow]} {
    set total $overflow
    set usage_share $usage
    set table 0
  }
}
if {$total eq ""} {
  puts "Overflow check: FAIL no congestion table in $path"
  exit 1
}
puts "Overflow check: $total tracks of overflow, $usage_share% of the tracks used"
if {$total > 0} {
  puts "Overflow check: FAIL global routing overflows"
  exit 1
}
puts "Overflow check: PASS"
