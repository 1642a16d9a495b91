# Route of a metal-only patch, every other wire held

set start_time [clock seconds]
foreach name {PLATFORM_DIR BUFFER_MACRO ROUTE_DEF_IN ROUTE_NETS ROUTE_LAYERS ROUTE_DEF_OUT ROUTE_DRC_REPORT
    DETAILED_ROUTE_END_ITERATION DIE_SHAPE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch route: FAIL $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "Patch route: FAIL $message"
  exit 1
}

# Read the kit and the patched design. The session starts from the DEF,
# since holding nets in a session opened from the database crashes.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/$::env(BUFFER_MACRO).lef
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] route_markers.tcl]

# Read the nets to route
set channel [open $::env(ROUTE_NETS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "net $name of the list is not in $::env(ROUTE_DEF_IN)" }
  if {[$net isSpecial]} { fail "net $name is a supply net" }
  lappend nets $net
}
if {![llength $nets]} { fail "no net to route in $::env(ROUTE_NETS)" }
puts "Patch route: [llength $nets] nets to route: [join $names {, }]"

# Hold every other net: its wires become special wires, which the router
# treats as fixed metal and never moves
set routed_names [dict create]
foreach name $names { dict set routed_names $name 1 }
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Patch route: $held nets held, with $held_shapes shapes"

# Route the nets on the patch's layers. The design keeps the flow's layers:
# with a lower top layer the router routes anew every net that has wire
# above it, and a changed net keeps its old wires only within the range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_net_routing -layers $::env(ROUTE_LAYERS) [lmap net $nets { $net getName }]
if {[catch { global_route } message]} { fail "global route: $message" }
if {[catch {
  detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]} {
  fail "detailed route: $message"
}

# Count what the route left
set markers [detailed_route_num_drvs]
set violations [route_violations $::env(ROUTE_DRC_REPORT) $markers]
set opens [check_wiring]
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted [$net getName] }
}
write_def $::env(ROUTE_DEF_OUT)
puts "Patch route: $markers router markers, $violations counted, $opens wiring faults"
puts "Patch route: wrote $::env(ROUTE_DEF_OUT) in [expr {[clock seconds] - $start_time}] s"
if {[llength $unrouted]} { fail "nets left without wires: [join $unrouted {, }]" }
if {$violations > 0} { fail "$violations routing violations, see $::env(ROUTE_DRC_REPORT)" }
if {$opens > 0} { fail "$opens wiring faults on the routed nets" }
puts "Patch route: PASS on $::env(ROUTE_LAYERS)"
