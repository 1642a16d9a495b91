# Functional patch on the routed database

set start_time [clock seconds]
foreach name {PATCH_FILE PATCH_DB_IN PATCH_DB_OUT PATCH_NETS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch: FAIL $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "Patch: FAIL $message"
  exit 1
}

# Read the patch, every line checked before anything is changed
if {![file exists $::env(PATCH_FILE)]} { fail "no patch $::env(PATCH_FILE)" }
set channel [open $::env(PATCH_FILE) r]
set text [read $channel]
close $channel

# PATCH_METAL_ONLY refuses cell and drop lines, for a change in metal alone
set metal_only [expr {[info exists ::env(PATCH_METAL_ONLY)] && $::env(PATCH_METAL_ONLY) eq "1"}]
set new_nets {}
set new_cells {}
set pin_lines {}
set drops {}
set number 0
foreach line [split $text \n] {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set shape "[lindex $words 0] [llength $words]"
  switch -- $shape {
    "net 2" { lappend new_nets [lindex $words 1] }
    "cell 3" { lappend new_cells [lrange $words 1 2] }
    "pin 4" { lappend pin_lines [list $number {*}[lrange $words 1 3]] }
    "drop 2" { lappend drops [lindex $words 1] }
    default { fail "line $number of [file tail $::env(PATCH_FILE)] does not parse: [string trim $line]" }
  }
  if {$metal_only && [lindex $words 0] in {cell drop}} {
    fail "line $number of [file tail $::env(PATCH_FILE)] adds or removes a cell, which a metal-only patch may not: [string trim $line]"
  }
}
puts "Patch: [file tail $::env(PATCH_FILE)] holds [llength $new_nets] nets, [llength $new_cells] cells,\
  [llength $pin_lines] pin lines and [llength $drops] drops"

read_db $::env(PATCH_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Look a name up as given, then with its brackets escaped, as the database
# may store hierarchical names
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Read the flow's cell lists, for the masters that a patch may add
proc read_list {path} {
  if {![file exists $path]} { fail "no cell list $path" }
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set allowed {}
foreach list {logic tie scan hold clock_gate} {
  lappend allowed {*}[read_list $::env(PLATFORM_DIR)/lists/$list.txt]
}

# Record each touched net by name, for the route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

# Create the new nets
foreach name $new_nets {
  if {[find_object Net $name] ne "NULL"} { fail "net $name of the patch exists already" }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { fail "net $name could not be created" }
  touch $net
}

# Create the new cells, unplaced
set created {}
foreach entry $new_cells {
  lassign $entry name master_name
  if {[find_object Inst $name] ne "NULL"} { fail "cell $name of the patch exists already" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "cell $name: no master $master_name" }
  if {$master_name ni $allowed} { fail "cell $name: $master_name is outside the flow's cell lists" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { fail "cell $name could not be created" }
  lappend created $inst
}

# Connect the pins, replacing an existing connection
set dropped_names {}
foreach name $drops {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} { fail "dropped cell $name is not in the database" }
  lappend dropped_names [$inst getName]
}
foreach entry $pin_lines {
  lassign $entry number inst_name pin_name net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} { fail "line $number: no cell $inst_name" }
  if {[$inst getName] in $dropped_names} { fail "line $number: cell $inst_name is dropped by the patch" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { fail "line $number: cell $inst_name has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { fail "line $number: $inst_name/$pin_name is a supply pin" }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} { fail "line $number: no net $net_name" }
  if {[$net isSpecial]} { fail "line $number: net $net_name is a supply net" }
  touch [$iterm getNet]

  # Lift dont_touch from the cell and both nets for the move, and set it again
  # after: the spares and their tie nets carry it, and refuse new connections
  set marked {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $marked { $object setDoNotTouch 1 }
  touch $net
}

# Remove the dropped cells, disconnected first
foreach name $dropped_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  odb::dbInst_destroy $inst
}

# Remove nets that the drops left without pins
set emptied {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 0} continue
  if {$name in $new_nets} { fail "new net $name has no pins" }
  odb::dbNet_destroy $net
  dict unset touched $name
  lappend emptied $name
}

# Connect the supply pins as the flow does
global_connect
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[$mterm getName] is not connected"
    }
  }
}

# Check for inputs left open and nets without a driver
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      fail "input [$inst getName]/[$mterm getName] is left open"
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 && $loads > 0} { fail "net $name has $drivers drivers and $loads loads" }
  if {$loads == 0} { puts "Patch: net $name drives no load" }
}

# Write the database and the nets to route again
write_db $::env(PATCH_DB_OUT)
set channel [open $::env(PATCH_NETS) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "Patch: [llength $created] cells added, [llength $dropped_names] dropped, [llength $pin_lines] pins connected"
puts "Patch: [dict size $touched] nets touched, [llength $emptied] nets removed without pins"
puts "Patch: written to $::env(PATCH_DB_OUT) in [expr {[clock seconds] - $start_time}] s"
