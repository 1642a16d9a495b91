# Checks of the placed design for CI

source [file join [file dirname [info script]] outline.tcl]
set failures {}
proc fail {message} {
  global failures
  puts "Check: FAIL $message"
  lappend failures $message
}

# Libraries of the slow corner, the macro's typical view last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach path [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_SS_nldm_*.lib*]] { read_liberty $path }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/$::env(BUFFER_MACRO).lib
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
global outline
outline_read

# Apply a deliberate fault, for the runs that show each check failing
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Constraints: every name must match, and every endpoint must be constrained
set sdc_file $::env(CHECK_SDC)
puts "Check: reading $sdc_file in mode $::env(FLOW_MODE)"
if {[catch { with_output_to_variable sdc_text { read_sdc $sdc_file } } message]} {
  fail "the constraints stop with: $message"
  set sdc_text ""
}
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {warning|error} $line]} { fail "constraint message: $line" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(CHECK_REPORTS) check_setup.txt]
file mkdir [file dirname $report]
check_setup -verbose > $report
set channel [open $report r]
set setup_text [string trim [read $channel]]
close $channel
foreach line [lrange [split $setup_text \n] 0 20] {
  if {[string trim $line] ne ""} { puts "Check: $line" }
}
if {$setup_text ne ""} { fail "check_setup finds gaps in the constraints, see $report" }

# Macros: each is placed, in the core, off the notch, on the grid, R0 or MY, apart from the others
lassign $outline(core) core_x1 core_y1 core_x2 core_y2
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macros [list $name $rect]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] < $core_x1 || [$box yMin] < $core_y1 || [$box xMax] > $core_x2 || [$box yMax] > $core_y2} {
    fail "macro $name leaves the core"
  }
  if {[boxes_overlap $rect $outline(core_notch)]} { fail "macro $name lies in the notch" }
  if {([$box xMin] - $core_x1) % $outline(site_width) || ([$box yMin] - $core_y1) % $outline(row_height)} {
    fail "macro $name is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[boxes_overlap [lindex $macros $i 1] [lindex $macros $j 1]]} {
      fail "macros [lindex $macros $i 0] and [lindex $macros $j 0] overlap"
    }
  }
}
puts "Check: [llength $macros] macros"
if {[llength $macros] != 10} { fail "[llength $macros] macros, 10 expected" }

# Supplies: every supply pin on a net of its kind, and each grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 5} { puts "Check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open
    }
  }
}
if {$open} { fail "$open supply pins are not connected" }
foreach net {VDD VSS} {
  # Cells are not legalized yet, so the grid is checked as at the floorplan
  if {[catch { check_power_grid -net $net -floorplanning } message]} { fail "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  puts "Check: FAIL, [llength $failures] problems"
  exit 1
}
puts "Check: PASS"
