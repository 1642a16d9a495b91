# Spoil the placed design once for each floorplan rule

set block [ord::get_db_block]
set die [$block getDieArea]

# Turn one macro away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "Fault: [$inst getName] turned R180"
    break
  }
}

# Move one standard cell into the notch
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    puts "Fault: [$inst getName] moved into the notch"
    break
  }
}

# Break one scan chain after its first flop, behind the port buffer
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst]; break }
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach load [[[$first findITerm QN] getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
    puts "Fault: scan chain 3 cut at [[$load getInst] getName]"
    break
  }
}

# Move one pin of the twin-router port to the north edge
set pin [lindex [[$block findBTerm {tw_rx_data[5]}] getBPins] 0]
foreach box [$pin getBoxes] {
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer 20000 [expr {[$die yMax] - 200}] 20024 [$die yMax]
  puts "Fault: tw_rx_data\[5\] moved to the north edge"
}
