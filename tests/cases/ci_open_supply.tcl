# Cut one buffer macro off its power supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    [$inst findITerm VDD] disconnect
    puts "Fault: [$inst getName] VDD left unconnected"
    break
  }
}
