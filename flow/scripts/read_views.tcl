# Read-back of the hand-off views

set platform $::env(PLATFORM_DIR)
set macro $::env(BUFFER_MACRO)
set views $::env(VIEWS_DIR)
set work $::env(VIEW_WORK)
set step $::env(READ_STEP)
file mkdir $work

proc fail {message} {
  puts "Read back: FAIL $message"
  exit 1
}

proc read_cells {} {
  global platform macro
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro.lef
}

proc read_corner {corner} {
  global platform macro
  set lib_dir $platform/lib/NLDM
  set libraries {}
  foreach flavor {LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_${corner}_nldm_*.lib*]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libraries $lib_dir/$macro.lib
  foreach path $libraries { read_liberty $path }
}

# Technology LEF with an OVERLAP layer. The kit's has it commented out, so a
# run-time copy adds it, or the abstract's outline is dropped with ODB-0176.
proc read_tech {} {
  global platform work
  set tech_lef $platform/lef/asap7_tech_1x_201209.lef
  set input [open $tech_lef]
  set text [read $input]
  close $input
  if {[regexp -line {^\s*LAYER\s+OVERLAP\s*$} $text]} {
    read_lef $tech_lef
    puts "Read back: the technology LEF defines OVERLAP"
    return
  }
  if {![regsub -line {^LAYER\s} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n&" text]} {
    fail "no layer in $tech_lef"
  }
  set copy $work/[file tail $tech_lef]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_lef $copy
  puts "Read back: the technology LEF defines no OVERLAP layer; read a run-time copy that adds it"
}

# Copy the hand-off constraints without the lines that match a pattern
proc constraints_without {source target patterns} {
  set input [open $source]
  set output [open $target w]
  set dropped 0
  while {[gets $input line] >= 0} {
    set keep 1
    foreach pattern $patterns {
      if {[string match $pattern $line]} { set keep 0 }
    }
    if {$keep} { puts $output $line } else { incr dropped }
  }
  close $input
  close $output
  return $dropped
}

# Slacks of a port from its own pin, setup then hold, rise then fall, or
# "none" where nothing is timed. A port that is held by case analysis, or
# that reaches no check, reads a slack of 0 at every edge, so a path search
# tells it from a port whose slack is truly 0.
proc port_slacks {port} {
  set pin [sta::get_port_pin $port]
  set none {none none none none}
  if {[sta::pin_case_logic_value $pin] ne "X"} { return $none }
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "none"}]
  }
  if {[llength [lsearch -all -regexp $slacks {^-?0(\.0*)?$}]] == 4} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $option $port -path_delay min_max]]} { return $none }
  }
  return $slacks
}

# Supply ports of the block
proc supply_ports {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    $bterm getName
  }
}

# Box as a list, relative to an origin
proc box_list {box {x 0} {y 0}} {
  list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}

switch $step {
  abstract {
    read_tech
    read_cells
    read_lef $views/fabric_router.lef
    read_def $::env(FINAL_DEF)

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster fabric_router]
    if {$master eq "NULL"} { fail "fabric_router.lef gives no macro fabric_router" }
    set die [$block getDieArea]
    set die_x [$die xMin]
    set die_y [$die yMin]
    set points [[$block getDieAreaPolygon] getPoints]
    set corners [$points size]
    set first [$points get 0]
    set last [$points get [expr {$corners - 1}]]
    if {[$first getX] == [$last getX] && [$first getY] == [$last getY]} { incr corners -1 }
    puts "Read back: DEF die of $corners corners, bounding box [box_list $die] (database units)"
    puts "Read back: LEF macro [$master getName], class [$master getType], size [$master getWidth] x [$master getHeight]"
    set failures 0
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      puts "Read back: FAIL the macro's size is not the die's bounding box"
      incr failures
    }

    # Count the obstructions of the LEF text, layer by layer, against what was read
    set input [open $views/fabric_router.lef]
    set in_obs 0
    set written {}
    while {[gets $input line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        OBS { set in_obs 1 }
        END { if {[llength $words] == 1} { set in_obs 0 } }
        LAYER { set layer [lindex $words 1] }
        RECT - POLYGON { if {$in_obs} { dict incr written $layer } }
      }
    }
    close $input
    set read_shapes {}
    foreach obstruction [$master getObstructions] {
      dict incr read_shapes [[$obstruction getTechLayer] getName]
    }
    foreach obstruction [$master getPolygonObstructions] {
      dict incr read_shapes [[$obstruction getTechLayer] getName]
    }
    dict for {layer count} $written {
      set got [expr {[dict exists $read_shapes $layer] ? [dict get $read_shapes $layer] : 0}]
      if {$got == 0} {
        puts "Read back: FAIL obstruction layer $layer not read ($count shapes written)"
        incr failures
      }
    }
    puts "Read back: obstructions read on [dict size $read_shapes] layers ([join [dict keys $read_shapes]]), written on [dict size $written]"

    # Nothing of the macro may reach into the notch
    source [file join [file dirname [info script]] outline.tcl]
    outline_read
    lassign $outline(notch) notch_x1 notch_y1 notch_x2 notch_y2
    set notch [list [expr {$notch_x1 - $die_x}] [expr {$notch_y1 - $die_y}] [expr {$notch_x2 - $die_x}] [expr {$notch_y2 - $die_y}]]
    set in_notch 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getType] ne "OVERLAP" && [boxes_overlap [box_list $obstruction] $notch]} { incr in_notch }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[boxes_overlap [box_list $box] $notch]} { incr in_notch }
        }
      }
    }
    if {$in_notch} {
      puts "Read back: FAIL $in_notch shapes of the macro lie in the notch [lmap value $notch {to_um $value}] um"
      incr failures
    } else {
      puts "Read back: notch [lmap value $notch {to_um $value}] um free of obstructions and pins"
    }

    # Pins of the LEF against the DEF: names, layers and shapes
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
      }
      dict set lef_pins [$mterm getName] [lsort $shapes]
    }
    set def_pins {}
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box $die_x $die_y]]
        }
      }
      dict set def_pins [$bterm getName] [lsort $shapes]
    }
    set lef_shapes [tcl::mathop::+ {*}[lmap shapes [dict values $lef_pins] {llength $shapes}]]
    set def_shapes [tcl::mathop::+ {*}[lmap shapes [dict values $def_pins] {llength $shapes}]]
    puts "Read back: LEF [dict size $lef_pins] pins with $lef_shapes shapes, DEF [dict size $def_pins] pins with $def_shapes shapes"
    set missing 0
    set differ 0
    dict for {name shapes} $def_pins {
      if {![dict exists $lef_pins $name]} {
        if {[incr missing] <= 5} { puts "Read back: FAIL DEF pin $name is not in the LEF" }
      } elseif {[dict get $lef_pins $name] ne $shapes} {
        if {[incr differ] <= 5} { puts "Read back: FAIL pin $name: LEF [dict get $lef_pins $name], DEF $shapes" }
      }
    }
    foreach name [dict keys $lef_pins] {
      if {![dict exists $def_pins $name]} {
        if {[incr missing] <= 5} { puts "Read back: FAIL LEF pin $name is not in the DEF" }
      }
    }
    puts "Read back: $missing pins in one view only, $differ pins whose shapes differ"
    incr failures [expr {$missing + $differ}]
    if {$failures} { fail "abstract and layout disagree" }
    puts "Read back: PASS abstract LEF"
  }

  block {
    # The block's own timing at one corner and mode, as sign-off times it:
    # the hand-off constraints with their derates, every port at the clock
    # edge. The top adds its own port drivers, so they go.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_cells
    read_def $::env(FINAL_DEF)
    read_corner $corner
    set sdc $work/compare_block_${mode}_$corner.sdc
    constraints_without $::env(VIEW_SDC) $sdc {set_driving_cell* set_input_delay* set_output_delay*}
    read_sdc $sdc
    read_spef $::env(FINAL_SPEF)

    # Put every port at the clock edge
    set clock [lindex [all_clocks] 0]
    set clock_ports [lmap pin [get_property $clock sources] { get_full_name $pin }]
    set supplies [supply_ports]
    set ports {}
    foreach port [get_ports *] {
      set name [get_name $port]
      if {$name in $supplies || $name in $clock_ports} continue
      set direction [get_property $port direction]
      if {$direction ni {input output}} continue
      dict set ports $name $direction
    }
    set inputs [get_ports [dict keys [dict filter $ports value input]]]
    set outputs [get_ports [dict keys [dict filter $ports value output]]]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # Sample: each interface's first, middle and last input and output
    set sample {}
    foreach group {ll0 ll1 mc0 mc1 tw ahb scan} {
      foreach direction {input output} {
        set names [lsort -dictionary [lmap {name port_direction} $ports {
          if {$port_direction ne $direction || ![string match ${group}_* $name]} continue
          set name
        }]]
        if {![llength $names]} { fail "no $direction of $group" }
        foreach index [list 0 [expr {[llength $names] / 2}] end] {
          set name [lindex $names $index]
          if {$name ni $sample} { lappend sample $name }
        }
      }
    }

    # Slack of every port by transition, from the port's own pin
    set slacks {}
    dict for {name direction} $ports {
      dict set slacks $name [list $name $direction [expr {$name in $sample}] {*}[port_slacks [get_ports $name]]]
    }

    # Check the pin slacks of the sample against the worst paths
    set disagree 0
    foreach name $sample {
      set option [expr {[dict get $ports $name] eq "input" ? "-from" : "-to"}]
      foreach side {max min} columns {{3 4} {5 6}} {
        set paths [find_timing_paths $option [get_ports $name] -path_delay $side]
        set path_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set pin_slacks [lsearch -all -inline -not [lmap column $columns { lindex [dict get $slacks $name] $column }] none]
        set pin_slack [expr {[llength $pin_slacks] ? [tcl::mathfunc::min {*}$pin_slacks] : "none"}]
        if {($path_slack eq "none") != ($pin_slack eq "none")
            || ($path_slack ne "none" && abs($path_slack - $pin_slack) > 0.01)} {
          puts "Read back: FAIL $name $side: worst path slack $path_slack, pin slack $pin_slack"
          incr disagree
        }
      }
    }
    if {$disagree} { fail "$disagree pin slacks differ from the worst paths" }
    set table [open $::env(BLOCK_TABLE) w]
    puts $table [join [dict values $slacks] \n]
    close $table

    # Write a wrapper that instantiates the model with the block's ports
    set buses {}
    foreach port [get_ports *] {
      set name [get_name $port]
      set direction [get_property $port direction]
      if {$name in $supplies || $direction ni {input output}} continue
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $direction]
      } else {
        dict set buses $name [list [list "" $direction]]
      }
    }
    set wrapper [open $work/model_top_${mode}_$corner.v w]
    puts $wrapper "module model_top ([join [dict keys $buses] {, }]);"
    set connections {}
    dict for {bus bits} $buses {
      set direction [lindex $bits 0 1]
      if {[lindex $bits 0 0] eq ""} {
        puts $wrapper "  $direction $bus;"
      } else {
        set indices [lmap bit $bits {lindex $bit 0}]
        puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
      }
      lappend connections ".$bus\($bus\)"
    }
    puts $wrapper "  fabric_router u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    puts "Read back: block timing of mode $mode at $corner for [dict size $ports] ports, clock [get_name $clock]; [llength $sample] sampled ports agree with their worst paths"
  }

  model {
    # Time one view in a wrapper, with the block's constraints less the
    # derates, which the view's arcs already hold
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set check $::env(VIEW_CHECK)
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set library $::env(VIEW_LIB)
    set view [file tail $library]
    read_liberty $library
    set input [open $library]
    set head [read $input 2000]
    close $input
    if {![regexp {/\*\s*(Estimate:[^*]*)\*/} $head -> note]} { fail "$view has no estimate note at its top" }
    if {[string first "[string totitle $check] view of mode $mode at $corner" $note] < 0} {
      fail "$view is not the $check view of mode $mode at $corner"
    }
    puts "Read back: $view reads; its note: [string trim $note]"
    read_tech
    read_lef $views/fabric_router.lef
    read_verilog $work/model_top_${mode}_$corner.v
    link_design model_top
    puts "Read back: [llength [get_cells *]] instance of [get_property [lindex [get_cells *] 0] ref_name] in the wrapper"
    set sdc $work/compare_[file rootname $view].sdc
    constraints_without $::env(VIEW_SDC) $sdc {current_design* set_driving_cell* set_input_delay* set_output_delay* set_timing_derate*}
    read_sdc $sdc

    set input [open $::env(BLOCK_TABLE)]
    set rows [split [string trim [read $input]] \n]
    close $input
    set clock [lindex [all_clocks] 0]
    set inputs {}
    set outputs {}
    foreach row $rows {
      lassign $row name direction
      if {$direction eq "input"} { lappend inputs $name } else { lappend outputs $name }
    }
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]

    # Compare each port's slack in the view's check with the block's.
    # Optimism is the model's slack above the block's.
    set limit 1.0
    set columns [expr {$side eq "max" ? {3 4} : {5 6}}]
    set worst ""
    set best ""
    set optimistic 0
    set missing 0
    set compared 0
    set layout "Read back: %-20s %-6s %-4s %9s %9s %8s"
    puts [format $layout port dir edge block model diff]
    set record [open $work/compare_[file rootname $view].txt w]
    foreach row $rows {
      lassign $row name direction sampled
      set model_slacks [port_slacks [get_ports $name]]
      foreach transition {rise fall} column $columns {
        set block_slack [lindex $row $column]
        set model_slack [lindex $model_slacks [expr {$column - 3}]]
        if {$block_slack eq "none" || $model_slack eq "none"} {
          if {$block_slack ne $model_slack} {
            incr missing
            puts [format $layout $name $direction $transition $block_slack $model_slack "FAIL"]
          } elseif {$sampled} {
            puts [format $layout $name $direction $transition none none -]
          }
          continue
        }
        incr compared
        set difference [expr {$model_slack - $block_slack}]
        puts $record [list $name $direction $transition $block_slack $model_slack [format %.3f $difference]]
        if {$worst eq "" || $difference > $worst} { set worst $difference }
        if {$best eq "" || $difference < $best} { set best $difference }
        set flag ""
        if {$difference > $limit} {
          incr optimistic
          set flag " FAIL"
        }
        if {$sampled || $flag ne ""} {
          puts [format $layout $name $direction $transition [format %.2f $block_slack] [format %.2f $model_slack] [format %+.2f $difference]]$flag
        }
      }
    }
    close $record
    if {!$compared} { fail "$view times no port" }
    puts [format "Read back: %s %s %s view against the block: %d port edges, model minus block from %+.2f to %+.2f ps, %d over %.0f ps optimistic, %d timed in one only" \
      $mode $corner $check $compared $best $worst $optimistic $limit $missing]
    if {$optimistic} { fail "$view is optimistic for $check at $optimistic port edges, by up to [format %.2f $worst] ps" }
    if {$missing} { fail "$missing port edges of $view are timed in one view only" }
    puts "Read back: PASS $view"
  }

  default {
    fail "unknown step $step"
  }
}
