# Netlist copy for the equivalence check

set ports [lassign $argv in out]
set channel [open $in r]
set text [read $channel]
close $channel
# Turn the named outputs into wires, as gatesyn ref removes them from the reference
foreach port $ports {
  set count 0
  incr count [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
  incr count [regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $text {\1\2} text]
  if {$count < 2} {
    puts "Error: port $port not found in $in"
    exit 1
  }
}
regsub -all {,\s*,} $text , text
regsub -all {\(\s*,} $text ( text
regsub -all {,\s*\)} $text ) text
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "Equivalence: [join $ports {, }] taken off $in into $out"
