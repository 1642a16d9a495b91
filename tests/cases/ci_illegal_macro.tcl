# Turn one buffer macro and push it into the notch

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set die [$block getDieArea]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 40000}]
    puts "Fault: [$inst getName] turned R180 and moved into the notch"
    break
  }
}
