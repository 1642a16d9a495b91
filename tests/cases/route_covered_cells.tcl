# Fault: cells whose pins are covered on every routing layer

# Keep only the nets of the ll1 port's receive data, and the cells on them,
# so that the run takes seconds
set block [ord::get_db_block]
set kept {}
foreach bterm [$block getBTerms] {
  if {[string match {ll1_rx_data\[[0-7]\]} [$bterm getName]]} { lappend kept [$bterm getNet] }
}
set cells {}
foreach net $kept {
  foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] 1 }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $kept $net] < 0} { odb::dbNet_destroy $net }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} { odb::dbInst_destroy $inst }
}

# Cover each cell from M2 to M7, so that no wire can reach its pins
foreach name [dict keys $cells] {
  set box [[$block findInst $name] getBBox]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "Route: [llength $kept] nets on [dict size $cells] covered cells left"
