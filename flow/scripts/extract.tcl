# Extraction of the routed layout

source [file join [file dirname [info script]] extraction_setup.tcl]
if {![info exists ::env(SPEF_OUT)]} {
  puts "Extraction: FAIL SPEF_OUT is not set"
  exit 1
}
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::env(SPEF_OUT)
puts "Extraction: wrote [file tail $::env(SPEF_OUT)] of [file tail $::env(LAYOUT_DEF)], [llength [[ord::get_db_block] getNets]] nets"
