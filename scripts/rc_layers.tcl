# Layer RC measured from extraction

set failures 0
proc fail {message} {
  global failures
  puts "RC layers: FAIL $message"
  incr failures
}
proc stop {message} {
  puts "RC layers: FAIL $message"
  exit 1
}
foreach name {LAYOUT_DEF EXTRACTED_SPEF LAYER_RC_FILE LAYER_RC_LIMIT WORK_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
file mkdir $::env(WORK_DIR)
set layers {M2 M3 M4 M5 M6 M7}
set limit $::env(LAYER_RC_LIMIT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach path [list $::env(LAYOUT_DEF) $::env(EXTRACTED_SPEF) $::env(LAYER_RC_FILE) $rules] {
  if {![file readable $path]} { stop "cannot read $path" }
}

# Read the flow's layer values (kohm and fF per um)
set flow {}
set channel [open $::env(LAYER_RC_FILE) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set flow $layer [list [expr {$r * 1000.0}] $c]
  }
}
close $channel
foreach layer $layers {
  if {![dict exists $flow $layer]} { stop "$::env(LAYER_RC_FILE) sets no resistance and capacitance for $layer" }
}

# Read the layout as the flow's extraction reads it
source [file join [file dirname [file normalize [info script]]] .. flow scripts extraction_setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect routed signal nets of default width
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} continue
  lappend nets $net
}
puts "RC layers: [llength $nets] routed signal nets of default width"
if {[llength $nets] < 1000} { stop "too few routed nets to measure" }

# Get each net's wire length by layer
set names {}
foreach net $nets { lappend names [$net getName] }
set lengths_file $::env(WORK_DIR)/wire_lengths.txt
report_wire_length -net $names -detailed_route -verbose -file $lengths_file > /dev/null
set channel [open $lengths_file r]
set columns [lrange [gets $channel] 1 end]
set length_of {}
while {[gets $channel line] >= 0} {
  set fields [lrange $line 1 end]
  if {[llength $fields] != [llength $columns]} continue
  set entry {}
  foreach column $columns value $fields { dict set entry $column $value }
  set by_layer {}
  foreach layer [concat M1 $layers] { lappend by_layer [dict get $entry ${layer}_wl] }
  dict set length_of [dict get $entry net] $by_layer
}
close $channel
if {[dict size $length_of] != [llength $nets]} {
  stop "wire lengths found for [dict size $length_of] of [llength $nets] nets"
}

# Count vias by cut layer and note which half of the die each net starts in
set cut_ohms {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} { dict set cut_ohms [$layer getName] [$layer getResistance] }
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set decoder [odb::dbWireDecoder]
set via_ohms {}
set side_of {}
foreach net $nets {
  set ohms 0.0
  set side ""
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set ohms [expr {$ohms + [dict get $cut_ohms [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]]}]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set ohms [expr {$ohms + [dict get $cut_ohms [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]]}]
    } elseif {$side eq "" && $opcode == $odb::dbWireDecoder_POINT} {
      set side [expr {[lindex [$decoder getPoint] 0] < $die_middle ? "left" : "right"}]
    }
  }
  dict set via_ohms [$net getName] $ohms
  dict set side_of [$net getName] $side
}

# Read each net's total capacitance and resistance from the given SPEF
proc read_spef_totals {path} {
  set channel [open $path r]
  set names_by_index {}
  set totals {}
  set net ""
  set in_res 0
  set c_scale 1.0
  set r_scale 1.0
  while {[gets $channel line] >= 0} {
    if {$in_res} {
      if {[string match {\*END*} $line]} {
        set in_res 0
        dict set totals $net [list $cap $res]
      } elseif {[llength $line] == 4} {
        set res [expr {$res + [lindex $line 3] * $r_scale}]
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set key [lindex $line 1]
      set net [expr {[dict exists $names_by_index $key] ? [dict get $names_by_index $key] : [string map {\\ {}} $key]}]
      set cap [expr {[lindex $line 2] * $c_scale}]
      set res 0.0
    } elseif {[string match {\*RES*} $line]} {
      set in_res 1
    } elseif {$net eq "" && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names_by_index *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    }
  }
  close $channel
  return $totals
}
puts "RC layers: reading $::env(EXTRACTED_SPEF)"
if {[catch {read_spef_totals $::env(EXTRACTED_SPEF)} spef_totals]} { stop "cannot read $::env(EXTRACTED_SPEF): $spef_totals" }
set missing 0
foreach name $names { if {![dict exists $spef_totals $name]} { incr missing } }
if {$missing} { stop "$missing of the measured nets are missing from $::env(EXTRACTED_SPEF)" }

# Extract with the given rules and return each net's total C and R
proc extract_totals {rules_file} {
  extract_parasitics -ext_model_file $rules_file
  set totals {}
  foreach net $::nets {
    set c [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    dict set totals [$net getName] [list $c [$net getTotalResistance]]
  }
  return $totals
}

# Write a copy of the rules with one metal's capacitance and resistance scaled
proc scaled_rules {source target level factor} {
  set input [open $source r]
  set output [open $target w]
  set metal ""
  set kind ""
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal" && [llength $fields] >= 3} {
      set metal [lindex $fields 1]
      set kind [lindex $fields 2]
    } elseif {$metal == $level && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      if {$kind eq "RESOVER"} {
        set resistance [expr {$resistance * $factor}]
      } else {
        set coupling [expr {$coupling * $factor}]
        set fringe [expr {$fringe * $factor}]
      }
      set line "$distance $coupling $fringe $resistance"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Check that extraction here reproduces the given SPEF
puts "RC layers: extracting with $rules"
set base [extract_totals $rules]
foreach kind {c r} { set sum_spef($kind) 0.0; set sum_base($kind) 0.0 }
foreach name $names {
  lassign [dict get $spef_totals $name] c r
  set sum_spef(c) [expr {$sum_spef(c) + $c}]
  set sum_spef(r) [expr {$sum_spef(r) + $r}]
  lassign [dict get $base $name] c r
  set sum_base(c) [expr {$sum_base(c) + $c}]
  set sum_base(r) [expr {$sum_base(r) + $r}]
}
foreach kind {c r} word {capacitance resistance} {
  set diff [expr {100.0 * ($sum_base($kind) - $sum_spef($kind)) / $sum_spef($kind)}]
  puts [format "RC layers: total %s here %.6g, in the SPEF %.6g (%+.2f%%)" $word $sum_base($kind) $sum_spef($kind) $diff]
  if {abs($diff) > 0.5} { stop "extraction here does not reproduce $::env(EXTRACTED_SPEF) ($word $diff% off)" }
}

# Attribute C and R to each layer: raise that metal's rules by a tenth and take the change
set step 0.1
set scaled_file $::env(WORK_DIR)/scaled.rules
set groups {all left right even odd}
set share {}
# Each net's share of each layer, for the statistics of the split (scripts/rc_split.py)
set nets_file $::env(WORK_DIR)/layer_nets.csv
set nets_channel [open $nets_file w]
puts $nets_channel "layer,net,length_um,c_ff,r_ohm,parity,side"
foreach layer [concat M1 $layers] {
  puts "RC layers: extracting with $layer raised by [expr {100 * $step}]%"
  scaled_rules $rules $scaled_file [[$tech findLayer $layer] getRoutingLevel] [expr {1.0 + $step}]
  set scaled [extract_totals $scaled_file]
  foreach group $groups { foreach kind {c r l n} { set sum($group,$kind) 0.0 } }
  set index [expr {[lsearch [concat M1 $layers] $layer]}]
  foreach name $names {
    set length [lindex [dict get $length_of $name] $index]
    lassign [dict get $base $name] c0 r0
    lassign [dict get $scaled $name] c1 r1
    set parity [expr {[zlib crc32 $name] % 2 ? "odd" : "even"}]
    if {$length > 0} {
      puts $nets_channel [format "%s,%s,%.4f,%.6g,%.6g,%s,%s" $layer $name $length [expr {($c1 - $c0) / $step}] \
        [expr {($r1 - $r0) / $step}] $parity [dict get $side_of $name]]
    }
    foreach group [list all [dict get $side_of $name] $parity] {
      set sum($group,c) [expr {$sum($group,c) + ($c1 - $c0) / $step}]
      set sum($group,r) [expr {$sum($group,r) + ($r1 - $r0) / $step}]
      set sum($group,l) [expr {$sum($group,l) + $length}]
      if {$length > 0} { set sum($group,n) [expr {$sum($group,n) + 1}] }
    }
  }
  foreach group $groups { foreach kind {c r l n} { dict set share $layer $group $kind $sum($group,$kind) } }
}
file delete $scaled_file
close $nets_channel
puts "RC layers: each net's share of each layer written to $nets_file"

# Close the sums: layers and vias must make up the extracted totals
set c_layers 0.0
set r_layers 0.0
foreach layer [concat M1 $layers] {
  set c_layers [expr {$c_layers + [dict get $share $layer all c]}]
  set r_layers [expr {$r_layers + [dict get $share $layer all r]}]
}
set r_vias 0.0
foreach name $names { set r_vias [expr {$r_vias + [dict get $via_ohms $name]}] }
set c_closure [expr {100.0 * $c_layers / $sum_base(c)}]
set r_closure [expr {100.0 * ($r_layers + $r_vias) / $sum_base(r)}]
puts [format "RC layers: layers M1 to M7 carry %.2f%% of the capacitance, layers and vias %.2f%% of the resistance" $c_closure $r_closure]
if {abs($c_closure - 100.0) > 1.0} { fail "the layers account for $c_closure% of the extracted capacitance" }
if {abs($r_closure - 100.0) > 1.0} { fail "the layers and vias account for $r_closure% of the extracted resistance" }

# Compare with the flow's values: capacitance in fF/um, resistance in ohm/um
set minimum_nets 100
set minimum_length 1000.0
set measured {}
puts [format "RC layers: %-5s %8s %8s %7s %8s %8s %7s %7s %9s" layer "C flow" "C meas" diff "R flow" "R meas" diff nets "wire um"]
foreach layer $layers {
  set length [dict get $share $layer all l]
  set count [expr {int([dict get $share $layer all n])}]
  if {$count < $minimum_nets || $length < $minimum_length} {
    fail [format "%s has %d nets and %.0f um of wire, too few to measure" $layer $count $length]
    continue
  }
  set c [expr {[dict get $share $layer all c] / $length}]
  set r [expr {[dict get $share $layer all r] / $length}]
  dict set measured $layer [list $r $c $length]
  lassign [dict get $flow $layer] r_flow c_flow
  set c_diff [expr {100.0 * ($c_flow - $c) / $c}]
  set r_diff [expr {100.0 * ($r_flow - $r) / $r}]
  puts [format "RC layers: %-5s %8.4f %8.4f %+6.1f%% %8.2f %8.2f %+6.1f%% %7d %9.0f" \
    $layer $c_flow $c $c_diff $r_flow $r $r_diff $count $length]
  if {abs($c_diff) > $limit} { fail [format "%s capacitance of the flow is %+.1f%% off extraction" $layer $c_diff] }
  if {abs($r_diff) > $limit} { fail [format "%s resistance of the flow is %+.1f%% off extraction" $layer $r_diff] }
}

# Repeat on halves of the nets, by name and by die side
# Only the split by name must agree: the die sides differ in routing density,
# so their spread is reported as a sign of how far another layout may move.
foreach pair {{even odd} {left right}} {
  set line "RC layers: halves [join $pair /]:"
  foreach layer [dict keys $measured] {
    set values {}
    foreach group $pair {
      set length [dict get $share $layer $group l]
      if {$length <= 0} { set length 1e-9 }
      lappend values [expr {[dict get $share $layer $group c] / $length}] [expr {[dict get $share $layer $group r] / $length}]
    }
    lassign $values c_a r_a c_b r_b
    lassign [dict get $measured $layer] r c
    set c_spread [expr {100.0 * ($c_a - $c_b) / $c}]
    set r_spread [expr {100.0 * ($r_a - $r_b) / $r}]
    append line [format " %s C %+.1f%% R %+.1f%%" $layer $c_spread $r_spread]
    if {$pair eq {even odd} && (abs($c_spread) > $limit / 2.0 || abs($r_spread) > $limit / 2.0)} {
      fail [format "%s differs between the %s halves by %+.1f%% in C and %+.1f%% in R" $layer [join $pair /] $c_spread $r_spread]
    }
  }
  puts $line
}

# Write the measured values in the form of the flow's RC file
set measured_file $::env(WORK_DIR)/measured_layer_rc.tcl
set channel [open $measured_file w]
puts $channel "# Layer RC measured from extraction"
puts $channel ""
set r_total 0.0
set c_total 0.0
set length_total 0.0
dict for {layer values} $measured {
  lassign $values r c length
  puts $channel [format "set_layer_rc -layer %s -resistance %.3E -capacitance %.4E" $layer [expr {$r / 1000.0}] $c]
  set r_total [expr {$r_total + $r * $length}]
  set c_total [expr {$c_total + $c * $length}]
  set length_total [expr {$length_total + $length}]
}
if {$length_total > 0} {
  puts $channel [format "set_wire_rc -signal -resistance %.3E -capacitance %.4E" \
    [expr {$r_total / $length_total / 1000.0}] [expr {$c_total / $length_total}]]
}
close $channel
puts "RC layers: measured values written to $measured_file"

if {$failures} {
  puts "RC layers: FAIL, $failures problems"
  exit 1
}
puts "RC layers: PASS"
exit 0
