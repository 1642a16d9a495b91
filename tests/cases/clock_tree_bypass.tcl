# Fault: registers clocked straight from the clock mux

# Move 50 register clock pins off their leaf buffers onto the root net, so
# that they are clocked a whole tree earlier than the rest.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set mux [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
}
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 50} break
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {![string match clknet_leaf* [[$clock_pin getNet] getName]]} continue
  $clock_pin disconnect
  $clock_pin connect $root
  incr moved
}
puts "Fault: $moved register clock pins moved onto [$root getName]"
