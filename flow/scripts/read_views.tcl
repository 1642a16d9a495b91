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
    # The block's own timing at one corner, from the port paths of every
    # interface, against the same constraints as the timing model
    set corner $::env(VIEW_CORNER)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_cells
    read_def $::env(FINAL_DEF)
    read_corner $corner
    set sdc $work/compare_block_$corner.sdc
    constraints_without $::env(VIEW_SDC) $sdc {set_driving_cell* set_input_delay* set_output_delay*}
    read_sdc $sdc
    read_spef $::env(FINAL_SPEF)

    # Ports: each interface's first, middle and last input and output
    set sample {}
    foreach group {ll0 ll1 mc0 mc1 tw ahb} {
      foreach direction {input output} {
        set names [lsort -dictionary [lmap port [get_ports -quiet ${group}_*] {
          if {[get_property $port direction] ne $direction} continue
          get_name $port
        }]]
        if {![llength $names]} { fail "no $direction of $group" }
        foreach index [list 0 [expr {[llength $names] / 2}] end] {
          set name [lindex $names $index]
          if {$name ni $sample} { lappend sample $name }
        }
      }
    }
    set clock [get_name [lindex [all_clocks] 0]]
    foreach name $sample {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }

    # Take the slacks with the derates, then without them, as the timing
    # model leaves the derates out
    set slacks {}
    foreach derated {1 0} {
      if {!$derated} { unset_timing_derate }
      foreach name $sample {
        set port [get_ports $name]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
          set paths [find_timing_paths $option $port -path_delay $side]
          dict lappend slacks $name [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
        }
      }
    }
    set table [open $work/block_timing_$corner.txt w]
    foreach name $sample {
      puts $table [list $name [get_property [get_ports $name] direction] {*}[dict get $slacks $name]]
    }
    close $table

    # Write a wrapper that instantiates the model with the block's ports

    set buses {}
    foreach port [get_ports *] {
      set name [get_name $port]
      set direction [get_property $port direction]
      if {$direction ni {input output}} continue
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $direction]
      } else {
        dict set buses $name [list [list "" $direction]]
      }
    }
    set wrapper [open $work/model_top_$corner.v w]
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
    puts "Read back: block timing at $corner for [llength $sample] ports, clock $clock"
  }

  model {
    # Time the model in a wrapper, with the block's constraints less the
    # derates. The model's arcs hold none, and the top applies its own.
    set corner $::env(VIEW_CORNER)
    read_liberty $views/fabric_router_$corner.lib
    set input [open $views/fabric_router_$corner.lib]
    set head [read $input 2000]
    close $input
    if {![regexp {/\*\s*(Estimate:[^*]*)\*/} $head -> note]} { fail "fabric_router_$corner.lib has no estimate note at its top" }
    puts "Read back: fabric_router_$corner.lib reads; its note: [string trim $note]"
    read_tech
    read_lef $views/fabric_router.lef
    read_verilog $work/model_top_$corner.v
    link_design model_top
    puts "Read back: [llength [get_cells *]] instance of [get_property [lindex [get_cells *] 0] ref_name] in the wrapper"
    set sdc $work/compare_model_$corner.sdc
    constraints_without $::env(VIEW_SDC) $sdc {current_design* set_driving_cell* set_input_delay* set_output_delay* set_timing_derate*}
    read_sdc $sdc

    set input [open $work/block_timing_$corner.txt]
    set rows [split [string trim [read $input]] \n]
    close $input
    set clock [get_name [lindex [all_clocks] 0]]
    foreach row $rows {
      lassign $row name direction
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
      } else {
        set_output_delay 0 -clock $clock [get_ports $name]
      }
    }

    set worst {max 0 min 0 max_underated 0 min_underated 0}
    set missing 0
    set layout "Read back: %-20s %-6s %8s %8s %7s %7s %8s %8s %7s %7s"
    puts [format $layout "" "" "setup" "" "" "" "hold" "" "" ""]
    puts [format $layout port dir block model diff "no der" block model diff "no der"]
    foreach row $rows {
      lassign $row name direction block_max block_min underated_max underated_min
      set port [get_ports $name]
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set cells [list $name $direction]
      foreach side {max min} block_slack [list $block_max $block_min] underated [list $underated_max $underated_min] {
        set paths [find_timing_paths $option $port -path_delay $side]
        set model_slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
        if {"none" in [list $model_slack $block_slack $underated]} {
          if {$model_slack ne $block_slack || $model_slack ne $underated} { incr missing }
          lappend cells $block_slack $model_slack "-" "-"
          continue
        }
        set difference [expr {$model_slack - $block_slack}]
        set difference_underated [expr {$model_slack - $underated}]
        if {abs($difference) > abs([dict get $worst $side])} { dict set worst $side $difference }
        if {abs($difference_underated) > abs([dict get $worst ${side}_underated])} {
          dict set worst ${side}_underated $difference_underated
        }
        lappend cells $block_slack $model_slack [format %+.2f $difference] [format %+.2f $difference_underated]
      }
      puts [format $layout {*}$cells]
    }
    puts [format "Read back: %s model minus block, largest %+.2f ps setup and %+.2f ps hold; without the derates %+.2f and %+.2f; %d paths in one view only" \
      $corner [dict get $worst max] [dict get $worst min] [dict get $worst max_underated] [dict get $worst min_underated] $missing]
    if {$missing} { fail "$missing port paths are timed in one view only" }
  }

  default {
    fail "unknown step $step"
  }
}
