# Routed DEF into the flow's database

# Keep the globally routed database's technology and libraries, and note what
# DEF does not carry: the supply connection rules and the block's properties
read_db $::env(ROUTE_DB_IN)
set block [ord::get_db_block]
set rules {}
foreach rule [$block getGlobalConnects] {
  lappend rules [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
}
set properties {}
foreach property [odb::dbProperty_getProperties $block] {
  lappend properties [list [$property getType] [$property getName] [$property getValue]]
}
set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]
puts "Read back: [llength $rules] supply rules and [llength $properties] properties from $::env(ROUTE_DB_IN)"

# Replace the block with the routed one
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
puts "Read back: routed design from $::env(ROUTE_DEF_IN)"
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Read back: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Check that the DEF holds the same design
set failures 0
if {[llength [$block getInsts]] != $instances || [llength [$block getNets]] != $nets} {
  puts "Read back: FAIL [llength [$block getInsts]] instances and [llength [$block getNets]] nets, against $instances and $nets"
  incr failures
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  puts "Read back: FAIL $unrouted nets have no wire"
  incr failures
}
if {$failures > 0} { exit 1 }

# Restore the supply rules and the properties
foreach rule $rules {
  lassign $rule net_name instance_pattern pin_pattern
  set supply [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? "-ground" : "-power"}]
  add_global_connection -net $net_name -inst_pattern $instance_pattern -pin_pattern $pin_pattern $supply
}
foreach property $properties {
  lassign $property type name value
  switch $type {
    0 { odb::dbStringProperty_create $block $name $value }
    1 { odb::dbBoolProperty_create $block $name $value }
    2 { odb::dbIntProperty_create $block $name $value }
    3 { odb::dbDoubleProperty_create $block $name $value }
    default { puts "Read back: FAIL property $name of unknown type $type"; exit 1 }
  }
}
global_connect

# Mark the spares again, since DEF carries no dont_touch. The marks come after
# global_connect, as a dont_touch cell refuses new connections.
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
  set spare_list ""
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set spare_list $::env(SPARE_LIST)
    if {![file readable $spare_list]} {
      puts "Read back: FAIL no spare list at $spare_list"
      exit 1
    }
  }
  source [file join [file dirname [info script]] spare_marks.tcl]
  lassign [spare_marks_apply $block $::env(SPARE_PREFIX) $spare_list] cells marked_nets flops
  puts "Read back: $cells spare gates and tie cells and $marked_nets tie nets set dont_touch, $flops spare flops left without"
}

write_db $::env(ROUTE_DB_OUT)
puts "Read back: PASS, $instances instances and $nets nets routed, written to $::env(ROUTE_DB_OUT)"
