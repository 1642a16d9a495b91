# Spare cell check

proc spare_fail {message} {
  puts "Spares: FAIL $message"
  exit 1
}

proc spare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return "" }
  return $::env($name)
}

set stage [spare_env STAGE]
if {$stage eq ""} { spare_fail "STAGE is not set" }

# Read the list
proc read_spare_list {path stage} {
  if {$path eq ""} { spare_fail "$stage: SPARE_LIST is not set" }
  if {![file readable $path]} { spare_fail "$stage: no spare list at $path" }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne "instance,master,cluster,x_um,y_um,orient"} {
    spare_fail "$stage: $path does not start with the header instance,master,cluster,x_um,y_um,orient"
  }
  set spares {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split [string trim $line] ,]
    lassign $fields name master cluster x y orient
    if {[llength $fields] != 6 || $name eq "" || $master eq "" || $cluster eq ""
        || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
      spare_fail "$stage: $path line $number does not parse: $line"
    }
    lappend spares $fields
  }
  if {![llength $spares]} { spare_fail "$stage: $path lists no spares" }
  return $spares
}
set spares [read_spare_list [spare_env SPARE_LIST] $stage]
puts "Spares: $stage: [llength $spares] cells listed in [spare_env SPARE_LIST]"

# Load the layout
set design_db [spare_env DESIGN_DB]
set layout_def [spare_env LAYOUT_DEF]
if {$design_db ne ""} {
  if {![file readable $design_db]} { spare_fail "$stage: no database at $design_db" }
  if {[catch { read_db $design_db } message]} { spare_fail "$stage: $design_db does not load: $message" }
} elseif {$layout_def ne ""} {
  set platform [spare_env PLATFORM_DIR]
  if {$platform eq ""} { spare_fail "$stage: PLATFORM_DIR is not set, needed for the LEFs of $layout_def" }
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L SL R} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  lappend lefs $platform/lef/fakeregfile_128x64.lef
  foreach lef $lefs {
    if {![file readable $lef]} { spare_fail "$stage: no LEF at $lef" }
  }
  if {![file readable $layout_def]} { spare_fail "$stage: no DEF at $layout_def" }
  if {[catch {
    read_lef [lindex $lefs 0]
    foreach lef [lrange $lefs 1 end] { read_lef $lef }
    read_def $layout_def
  } message]} {
    spare_fail "$stage: $layout_def does not load: $message"
  }
} else {
  spare_fail "$stage: neither DESIGN_DB nor LAYOUT_DEF is set"
}
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} { spare_fail "$stage: the layout has no block" }
set dbu [$block getDefUnits]

# Spoil the layout for a fault case
set edit [spare_env CHECK_EDIT]
if {$edit ne ""} {
  if {![file readable $edit]} { spare_fail "$stage: no edit script at $edit" }
  puts "Spares: $stage: applying $edit"
  if {[catch { source $edit } message]} { spare_fail "$stage: $edit did not apply: $message" }
}

# Tell a tie-low net: driven by a tie-low cell, or a ground net
proc tied_low {net} {
  if {$net eq "NULL"} { return 0 }
  if {[$net getSigType] eq "GROUND"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A net with a driver: a cell output or an input port
proc driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# Tell a spare that a patch put to use: an input off its tie net, or an output with a load
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT" && $net ne "NULL" && ![tied_low $net]} { return 1 }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"
        && [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
}

# Spares may be in use after a metal-only patch, where SPARES_IN_USE is 1
set in_use_allowed [expr {[spare_env SPARES_IN_USE] eq "1"}]

# Compare every listed cell with the layout
set problems {}
set kinds {}
set kinds_left {}
set clusters {}
set gates 0
set used {}
foreach spare $spares {
  lassign $spare name master cluster x y orient
  dict incr kinds $master
  dict set clusters $cluster 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is missing"
    continue
  }
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    lappend problems "$name is $actual, listed as $master"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
    lappend problems [format "%s is at (%.3f, %.3f), listed at (%s, %s)" $name \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] $x $y]
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], listed as $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not FIRM or FIXED"
  }
  if {[string match TIELO* $master]} continue
  incr gates

  # Check a used spare's inputs: each on a driven net
  if {$in_use_allowed && [spare_used $inst]} {
    lappend used $name
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {![driven [$iterm getNet]]} { lappend problems "$name/[$mterm getName] is in use, and its net has no driver" }
    }
    continue
  }
  dict incr kinds_left $master

  # Check the pins: inputs tied low, clock on a net, outputs without loads
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
      if {$net eq "NULL"} { lappend problems "$pin has no clock" }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {![tied_low $net]} {
        lappend problems "$pin is no longer tied low ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
    } elseif {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} { lappend problems "$pin drives [expr {$loads == 1 ? "a load" : "$loads loads"}] on [$net getName]" }
    }
  }
}

# Tell a tie net: driven by one of the listed tie cells
proc spare_tie_net {net ties} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $ties [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# Tell why a spare flop is not left as placed: off the chains, D, SI and SE
# tied low, QN open
proc flop_fault {inst} {
  foreach pin {D SI SE QN} {
    if {[$inst findITerm $pin] eq "NULL"} { return "no pin $pin" }
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        return "on a scan chain, SI from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set qn_net [[$inst findITerm QN] getNet]
  set loads {}
  if {$qn_net ne "NULL"} {
    foreach iterm [$qn_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] isSequential]} {
        return "on a scan chain, QN into $pin"
      }
      lappend loads $pin
    }
    foreach bterm [$qn_net getBTerms] { lappend loads [$bterm getName] }
  }
  foreach pin {D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {![tied_low $net]} { return "$pin not tied low ([expr {$net eq "NULL" ? "open" : [$net getName]}])" }
  }
  if {[llength $loads]} { return "QN drives [lindex $loads 0] on [$qn_net getName]" }
  return ""
}

# Check the dont_touch marks. Gates, tie cells and tie nets carry them, used
# or not, as the patch step sets them again after each connection. Flops never
# do, since the clock tree builder stops at a dont_touch sink.
set ties {}
foreach spare $spares {
  if {[string match TIELO* [lindex $spare 1]]} { dict set ties [lindex $spare 0] 1 }
}
set cells_marked 0
set cells_unmarked {}
set tie_nets {}
set flops 0
set flops_free 0
set flops_marked {}
set flops_chained {}
set flops_used 0
foreach spare $spares {
  set name [lindex $spare 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue

  # Check a flop: no mark, and off the chains unless a patch put it to use
  if {[[$inst getMaster] isSequential]} {
    incr flops
    if {[$inst isDoNotTouch]} { lappend flops_marked $name }
    if {[lsearch -exact $used $name] >= 0} {
      incr flops_used
      continue
    }
    set fault [flop_fault $inst]
    if {$fault ne ""} {
      lappend flops_chained "$name ($fault)"
    } elseif {![$inst isDoNotTouch]} {
      incr flops_free
    }
    continue
  }

  # Check a gate or tie cell, and the tie nets on its pins
  if {[$inst isDoNotTouch]} { incr cells_marked } else { lappend cells_unmarked $name }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[spare_tie_net $net $ties]} { dict set tie_nets [$net getName] [$net isDoNotTouch] }
  }
}
set nets_unmarked [dict keys [dict filter $tie_nets value 0]]
set nets_marked [expr {[dict size $tie_nets] - [llength $nets_unmarked]}]
set cells [expr {$cells_marked + [llength $cells_unmarked]}]

# Report
puts "Spares: $stage: cells per kind[expr {$in_use_allowed ? ", and those left unused" : ""}]"
foreach kind [lsort [dict keys $kinds]] {
  set left ""
  if {$in_use_allowed && ![string match TIELO* $kind]} {
    set left [format "%5d left" [expr {[dict exists $kinds_left $kind] ? [dict get $kinds_left $kind] : 0}]]
  }
  puts [string trimright [format "Spares:   %5d %-22s %s" [dict get $kinds $kind] $kind $left]]
}
if {$in_use_allowed} {
  puts "Spares: $stage: [llength $used] used[expr {[llength $used] ? " ([join $used {, }])" : ""}], [expr {$gates - [llength $used]}] left"
}
puts "Spares: $stage: $cells_marked gates and tie cells dont_touch, $nets_marked tie nets dont_touch,\
  $flops_free flops free of dont_touch and off the chains[expr {$flops_used ? ", $flops_used in use" : ""}]"
set marks_failed 0
if {[llength $cells_unmarked]} {
  puts "Spares: FAIL $stage: [llength $cells_unmarked] of $cells gates and tie cells without dont_touch, the first [lindex $cells_unmarked 0]"
  set marks_failed 1
}
if {[llength $nets_unmarked]} {
  puts "Spares: FAIL $stage: [llength $nets_unmarked] of [dict size $tie_nets] tie nets without dont_touch, the first [lindex $nets_unmarked 0]"
  set marks_failed 1
}
if {[llength $flops_marked]} {
  puts "Spares: FAIL $stage: [llength $flops_marked] of $flops flops set dont_touch, the first [lindex $flops_marked 0]"
  set marks_failed 1
}
if {[llength $flops_chained]} {
  puts "Spares: FAIL $stage: [llength $flops_chained] of [expr {$flops - $flops_used}] unused flops on a scan chain or not tied off, the first [lindex $flops_chained 0]"
  set marks_failed 1
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { puts "Spares: $stage: $problem" }
  if {[llength $problems] > 20} { puts "Spares: $stage: and [expr {[llength $problems] - 20}] more" }
  spare_fail "$stage: [llength $problems] problems in [llength $spares] listed cells"
}
if {$marks_failed} { exit 1 }
if {$in_use_allowed} {
  puts "Spares: PASS $stage: $gates spares in [dict size $clusters] clusters in place, [llength $used] in use"
} else {
  puts "Spares: PASS $stage: $gates spares in [dict size $clusters] clusters, unchanged"
}
