# Layer RC and path correlation with extraction

set ::check_name "RC correlation"
source [file join [file dirname [info script]] timing_setup.tcl]
foreach name {RC_CHECK LAYER_RC_FILE WORK_DIR} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set failures 0
proc fail {message} {
  global failures
  puts "RC correlation: FAIL $message"
  incr failures
}
proc finish {} {
  global failures
  if {$failures} {
    puts "RC correlation: FAIL, $failures problems"
    exit 1
  }
  puts "RC correlation: PASS"
  exit 0
}
file mkdir $::env(WORK_DIR)
set layers {M2 M3 M4 M5 M6 M7}

# Read the layer values of the flow's RC file, as the estimates before detailed routing take them
proc flow_layer_rc {path layers} {
  if {![file exists $path]} { setup_fail "no layer RC file $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      dict set values $layer [list $r $c]
    }
  }
  foreach layer $layers {
    if {![dict exists $values $layer]} { setup_fail "$path sets no resistance and capacitance for $layer" }
  }
  return $values
}

# Extraction of the routed layout: the given SPEF, or one made here with the kit's rules
proc extracted_spef {} {
  if {[info exists ::env(EXTRACTED_SPEF)] && $::env(EXTRACTED_SPEF) ne ""} {
    if {![file exists $::env(EXTRACTED_SPEF)]} { setup_fail "no parasitics $::env(EXTRACTED_SPEF)" }
    return $::env(EXTRACTED_SPEF)
  }
  set path $::env(WORK_DIR)/routed.spef
  puts "RC correlation: extracting the routed nets"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path
  return $path
}

# Solve the normal equations of a least-squares fit, by elimination with pivoting
proc solve {matrix vector} {
  set size [llength $vector]
  for {set row 0} {$row < $size} {incr row} {
    lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} { return {} }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      if {$factor == 0} continue
      set new {}
      foreach a [lindex $matrix $row] b [lindex $matrix $column] { lappend new [expr {$a - $factor * $b}] }
      lset matrix $row $new
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $matrix $row $size] / [lindex $matrix $row $row]}]
  }
  return $result
}

# Per-layer R and C: fit each net's extracted total against its wire on each layer
if {$::env(RC_CHECK) eq "layers"} {
  set flow [flow_layer_rc $::env(LAYER_RC_FILE) $layers]
  set spef [extracted_spef]
  set block [ord::get_db_block]

  # Signal nets with a plain rule, as clock nets may have wider spacing
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  set lengths_file $::env(WORK_DIR)/wire_lengths.txt
  report_wire_length -net $names -detailed_route -verbose -file $lengths_file
  set channel [open $lengths_file r]
  set header [gets $channel]
  set columns [lrange $header 1 end]
  set wires {}
  while {[gets $channel line] >= 0} {
    set fields [lrange $line 1 end]
    if {[llength $fields] != [llength $columns]} continue
    set entry {}
    foreach column $columns value $fields { dict set entry $column $value }
    dict set wires [dict get $entry net] $entry
  }
  close $channel
  puts "RC correlation: [dict size $wires] routed signal nets with lengths by layer"
  if {[dict size $wires] < 1000} { setup_fail "too few routed nets to fit" }

  # Total capacitance and resistance of each net in the SPEF
  set channel [open $spef r]
  set names_by_index {}
  set totals {}
  set net ""
  set section ""
  set c_scale 1.0
  set r_scale 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $net eq ""} {
      dict set names_by_index *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap]} {
      set net [expr {[dict exists $names_by_index $key] ? [dict get $names_by_index $key] : [string map {\\ {}} $key]}]
      dict set totals $net [list [expr {$cap * $c_scale}] 0.0]
      set section ""
    } elseif {[string match {\*RES*} $line]} {
      set section res
    } elseif {[string match {\*END*} $line]} {
      set section ""
    } elseif {$section eq "res" && [llength $line] == 4} {
      dict set totals $net [list [lindex [dict get $totals $net] 0] [expr {[lindex [dict get $totals $net] 1] + [lindex $line 3] * $r_scale}]]
    }
  }
  close $channel
  puts "RC correlation: [dict size $totals] nets in $spef"

  # Fit C = sum c_layer L_layer + c_via N_via, and R alike, over every net found in both
  set unknowns [concat $layers vias]
  set size [llength $unknowns]
  set zero [lrepeat $size 0.0]
  foreach kind {c r} {
    set normal($kind) [lrepeat $size $zero]
    set right($kind) $zero
  }
  set used 0
  set wire_by_layer [dict create]
  dict for {name entry} $wires {
    if {![dict exists $totals $name]} continue
    set row {}
    foreach layer $layers {
      set length [dict get $entry ${layer}_wl]
      lappend row $length
      set sum [expr {[dict exists $wire_by_layer $layer] ? [dict get $wire_by_layer $layer] : 0.0}]
      dict set wire_by_layer $layer [expr {$sum + $length}]
    }
    lappend row [dict get $entry #vias]
    lassign [dict get $totals $name] cap res
    foreach kind {c r} value [list $cap $res] {
      for {set i 0} {$i < $size} {incr i} {
        set a [lindex $row $i]
        if {$a == 0} continue
        lset right($kind) $i [expr {[lindex $right($kind) $i] + $a * $value}]
        for {set j 0} {$j < $size} {incr j} {
          set b [lindex $row $j]
          if {$b == 0} continue
          lset normal($kind) $i $j [expr {[lindex $normal($kind) $i $j] + $a * $b}]
        }
      }
    }
    incr used
  }
  puts "RC correlation: $used nets fitted"
  set fit_c [solve $normal(c) $right(c)]
  set fit_r [solve $normal(r) $right(r)]
  if {![llength $fit_c] || ![llength $fit_r]} { setup_fail "the fit is singular: some layer carries no wire" }

  # Compare with the flow's values: capacitance in fF/um, resistance in ohm/um
  puts [format "RC correlation: %-4s %9s %9s %7s %9s %9s %7s %9s" layer "C flow" "C extr" "diff" "R flow" "R extr" "diff" "wire um"]
  set limit $::env(LAYER_RC_LIMIT)
  foreach layer $layers c_extracted [lrange $fit_c 0 end-1] r_extracted [lrange $fit_r 0 end-1] {
    lassign [dict get $flow $layer] r_flow c_flow
    set r_flow [expr {$r_flow * 1000.0}]
    set c_diff [expr {100.0 * ($c_flow - $c_extracted) / $c_extracted}]
    set r_diff [expr {100.0 * ($r_flow - $r_extracted) / $r_extracted}]
    puts [format "RC correlation: %-4s %9.4f %9.4f %6.1f%% %9.2f %9.2f %6.1f%% %9.0f" \
      $layer $c_flow $c_extracted $c_diff $r_flow $r_extracted $r_diff [dict get $wire_by_layer $layer]]
    if {abs($c_diff) > $limit} { fail [format "%s capacitance of the flow is %.1f%% off extraction" $layer $c_diff] }
    if {abs($r_diff) > $limit} { fail [format "%s resistance of the flow is %.1f%% off extraction" $layer $r_diff] }
  }
  puts [format "RC correlation: vias %.4f fF and %.2f ohm each" [lindex $fit_c end] [lindex $fit_r end]]

  # Write the fitted values in the form of the flow's RC file, for a new calibration
  set fitted $::env(WORK_DIR)/fitted_layer_rc.tcl
  set channel [open $fitted w]
  foreach layer $layers c [lrange $fit_c 0 end-1] r [lrange $fit_r 0 end-1] {
    puts $channel [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$r / 1000.0}] $c]
  }
  close $channel
  puts "RC correlation: fitted values written to $fitted"
  finish
}

# Mean late clock arrival at the register clock pins at the slow corner, in ps, macros left out
proc late_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::env(BUFFER_MACRO)} continue
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow } [$path tag]]} continue
      if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    if {$latest eq ""} continue
    set sum [expr {$sum + $latest}]
    incr count
  }
  if {!$count} { setup_fail "no register clock pin has a clock arrival" }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Worst setup paths at global route against the same paths on extracted wires
if {$::env(RC_CHECK) eq "paths"} {
  if {![info exists ::env(SPEF_SLOW)]} { setup_fail "SPEF_SLOW and SPEF_FAST are not set" }
  read_mode func
  set ::env(LAYER_PARASITICS_FILE) $::env(LAYER_RC_FILE)
  source $::repo/flow/scripts/grt_parasitics.tcl
  estimate_parasitics -global_routing
  set clock_estimated [late_clock_arrival]
  set count $::env(PATH_COUNT)
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    lappend paths [list $start $end [get_property [lindex $points end] arrival] [get_property $path_end slack]]
  }
  puts "RC correlation: [llength $paths] worst setup paths at global route"
  if {[llength $paths] < $count} { fail "only [llength $paths] setup paths found, $count expected" }

  read_extraction $::env(SPEF_SLOW) $::env(SPEF_FAST)
  puts [format "RC correlation: mean register clock arrival %.1f ps at global route, %.1f ps extracted" \
    $clock_estimated [late_clock_arrival]]
  set limit $::env(PATH_DELAY_LIMIT)
  set worst 0.0
  set over 0
  set report [open $::env(WORK_DIR)/path_correlation.txt w]
  puts $report [format "%10s %10s %8s %10s %10s  %s" "grt arr" "extr arr" "diff" "grt slack" "extr slack" "endpoint"]
  foreach entry $paths {
    lassign $entry start end arrival slack
    set found [find_timing_paths -path_delay max -scenes slow -from $start -to $end -endpoint_path_count 1]
    if {![llength $found]} {
      fail "no extracted path from [get_full_name $start] to [get_full_name $end]"
      continue
    }
    set path_end [lindex $found 0]
    set extracted [get_property [lindex [get_property $path_end points] end] arrival]
    set extracted_slack [get_property $path_end slack]
    set diff [expr {$arrival - $extracted}]
    puts $report [format "%10.1f %10.1f %8.1f %10.1f %10.1f  %s" $arrival $extracted $diff $slack $extracted_slack [get_full_name $end]]
    if {abs($diff) > abs($worst)} { set worst $diff }
    if {abs($diff) > $limit} { incr over }
  }
  close $report
  puts [format "RC correlation: worst path arrival difference %.1f ps (global route less extracted), %d of %d paths over %s ps" \
    $worst $over [llength $paths] $limit]
  puts "RC correlation: paths listed in $::env(WORK_DIR)/path_correlation.txt"
  if {$over} { fail "$over paths differ from their extracted delay by over $limit ps" }
  finish
}

setup_fail "RC_CHECK is $::env(RC_CHECK), not layers or paths"
