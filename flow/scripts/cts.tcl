# Clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Pick the tree cells from the technology set-up's clock-tree list
set channel [open $::env(PLATFORM_LISTS)/clock_tree.txt r]
set listed [split [string trim [read $channel]] \n]
close $channel
set tree_cells [lsearch -all -inline -glob $listed $::env(CTS_TREE_CELLS)]
set root_cell [lsearch -inline -glob $listed $::env(CTS_ROOT_CELL)]
if {![llength $tree_cells] || $root_cell eq ""} {
  error "cts.tcl: no $::env(CTS_TREE_CELLS) or $::env(CTS_ROOT_CELL) in the clock-tree list"
}
puts "Clock: tree cells $tree_cells, root $root_cell"

# Buffer the scan clock at its port. It is held at 0 in the functional mode,
# so the tree builder leaves it alone, and no port may drive logic directly.
set scan_clock $::env(SCAN_CLOCK_PORT)
insert_buffer -net $scan_clock -buffer_cell $root_cell -buffer_name ${scan_clock}_port -net_name ${scan_clock}_port

# Take the macros' clock pins off the tree. The builder would give them a
# tree of their own, clocked well ahead of the registers, so post_cts.tcl
# hangs them on the register tree once it stands.
set clock_ports {}
foreach port [get_lib_pins */$::env(BUFFER_MACRO)/*] {
  if {[get_property $port is_clock]} { lappend clock_ports [get_name $port] }
}
set macro_cells [get_cells -filter "ref_name == $::env(BUFFER_MACRO)" *]
set expected [expr {[llength $macro_cells] * [llength [lsort -unique $clock_ports]]}]
set ::macro_clock_pins {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin]} continue
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off the tree"
if {![llength $macro_cells] || [llength $::macro_clock_pins] != $expected} {
  error "cts.tcl: [llength $::macro_clock_pins] of the $expected clock pins of [llength $macro_cells] $::env(BUFFER_MACRO) macros carry a clock"
}

# The tree from the clock mux through the clock gates to the registers
set ::env(CTS_ARGS) [concat \
  [list -buf_list $tree_cells -root_buf $root_cell] \
  [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)] \
  -repair_clock_nets $::env(CTS_TOOL_ARGS)]
puts "Clock: clock_tree_synthesis $::env(CTS_ARGS)"
