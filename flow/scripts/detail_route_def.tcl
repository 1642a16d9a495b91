# Detailed route of a DEF

# Read the kit and the globally routed design
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/$::env(BUFFER_MACRO).lef
read_def $::env(ROUTE_DEF_IN)
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
puts "Route: die of [$points size] points from $::env(ROUTE_DEF_IN)"

# Follow the global routes of the flow's own stage, which its repair was timed on
read_guides $::env(ROUTE_GUIDES)
puts "Route: guides from $::env(ROUTE_GUIDES)"

# Route with the flow's layers and rounds
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list \
  -output_drc $::env(ROUTE_DRC_REPORT) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend arguments -or_seed $::env(OR_SEED)
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Route: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
puts "Route: detailed_route $arguments"
detailed_route {*}$arguments

# Count what is left
set violations [detailed_route_num_drvs]
puts "Route: $violations violations left"
if {![design_is_routed]} {
  puts "Route: FAIL, nets are left unrouted"
  exit 1
}

write_def $::env(ROUTE_DEF_OUT)
puts "Route: wrote $::env(ROUTE_DEF_OUT)"
if {$violations > 0} {
  puts "Route: FAIL, $violations violations in $::env(ROUTE_DRC_REPORT)"
  exit 1
}
puts "Route: PASS, no violation"
