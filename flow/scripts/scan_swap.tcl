# Scan flop swap

# Replace each flop by its scan twin of the same drive and flavor, under the
# same name, and tie its scan enable to the scan enable port. Scan inputs wait
# for stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set pairs {}
set channel [open $::env(PLATFORM_LISTS)/scan_pairs.txt r]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} { dict set pairs {*}$line }
}
close $channel

set enable_name $::env(SCAN_ENABLE_PORT)
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} { error "scan_swap.tcl: the design has no $enable_name port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> flop flavor]} {
    if {[regexp {^(DFF|SDF)} $name]} { lappend kept $name }
    continue
  }
  if {![dict exists $pairs $flop] || $flavor ni {ASAP7_75t_L ASAP7_75t_SL}} { error "scan_swap.tcl: $name has no scan twin" }
  set twin [$db findMaster [dict get $pairs $flop]_$flavor]
  if {$twin eq "NULL"} { error "scan_swap.tcl: the scan twin of $name is not loaded" }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
if {[llength $kept]} { error "scan_swap.tcl: flops without a scan twin: [lsort -unique $kept]" }
puts "Scan: $swapped flops swapped to scan flops"
