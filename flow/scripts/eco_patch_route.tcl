# Route of the nets that the patch changed

set start_time [clock seconds]
foreach name {STEP_DB_IN STEP_DB_OUT PATCH_NETS ROUTE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch route: FAIL $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "Patch route: FAIL $message"
  exit 1
}

set work_dir [file normalize $::env(ROUTE_WORK)]
file mkdir $work_dir
read_db $::env(STEP_DB_IN)
set block [ord::get_db_block]

# Read the nets whose pins the patch changed
if {![file exists $::env(PATCH_NETS)]} { fail "no net list $::env(PATCH_NETS)" }
set channel [open $::env(PATCH_NETS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "net $name of the list is not in the database" }
  lappend nets $net
}
puts "Patch route: [llength $nets] nets to route again"

# Open an incremental global route on the flow's layers
set tech [ord::get_db_tech]
proc layer_name {level} { return [[$::tech findRoutingLayer $level] getName] }
set_routing_layers -signal [layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]] \
  -clock [layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]
global_route -start_incremental

# Take the wires off the changed nets and route them again
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[catch { global_route -end_incremental } message]} { fail "global route: $message" }

# The router can stop on a pin without access (DRT-1231) on a net that was
# not touched. Take the wires off the nets of the cells it names and route once more.
set drc_report $work_dir/3_route_drc.rpt
if {[catch { detailed_route -output_drc $drc_report -verbose 1 } message]} {
  if {![string match *DRT-1231* $message]} { fail "detailed route: $message" }
  set freed 0
  foreach {match inst_name} [regexp -all -inline {No access point for ([^/\s]+)/} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {!$freed} { fail "detailed route: $message" }
  puts "Patch route: pins without access, $freed more nets freed and routed again"
  if {[catch { detailed_route -output_drc $drc_report -verbose 1 } message]} { fail "detailed route: $message" }
}

# Check the route
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $work_dir/3_route_antennas.rpt]
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted [$net getName] }
}
puts "Patch route: $violations routing violations, $antennas antenna violations"
write_db $::env(STEP_DB_OUT)
puts "Patch route: written to $::env(STEP_DB_OUT) in [expr {[clock seconds] - $start_time}] s"
if {[llength $unrouted]} { fail "nets left without wires: [join $unrouted {, }]" }
if {![design_is_routed]} { fail "nets are left unrouted" }
if {$violations > 0} { fail "$violations routing violations, see $drc_report" }
if {$antennas > 0} { fail "$antennas antenna violations" }
puts "Patch route: PASS"
