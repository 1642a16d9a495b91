# Fault: a hold view with one arc made optimistic

# Lower the rising hold constraint of ll0_rx_data[0] by 5 ps, so that the
# view gives that input 5 ps more hold slack than the block has.
lassign $argv source target
set port {ll0_rx_data[0]}
set input [open $source]
set text [read $input]
close $input

set start [string first "pin (\"$port\")" $text]
set arc [string first "timing_type : hold_rising;" $text $start]
set value_start [expr {[string first "values (\"" $text $arc] + 9}]
set value_end [expr {[string first "\"" $text $value_start] - 1}]
if {$start < 0 || $arc < 0 || $value_start < 9} {
  puts "Fault: no hold arc of $port in $source"
  exit 1
}
set value [string range $text $value_start $value_end]
set lowered [format %.3f [expr {$value - 5.0}]]
set text [string replace $text $value_start $value_end $lowered]

set output [open $target w]
puts -nonewline $output $text
close $output
puts "Fault: rising hold constraint of $port lowered from $value to $lowered ps in [file tail $target]"
