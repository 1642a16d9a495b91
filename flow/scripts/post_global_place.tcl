# After global placement

source [file join [file dirname [info script]] scan_enable_tree.tcl]
if {$::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
