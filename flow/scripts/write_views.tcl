# Hand-off views of the routed block

set platform $::env(PLATFORM_DIR)
set macro $::env(BUFFER_MACRO)
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)

proc fail {message} {
  puts "Views: FAIL $message"
  exit 1
}

# Cell libraries of one corner, the macro's typical view last
proc read_corner {corner {scene ""}} {
  global platform macro
  set lib_dir $platform/lib/NLDM
  set libraries {}
  foreach flavor {LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_${corner}_nldm_*.lib*]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libraries $lib_dir/$macro.lib
  foreach path $libraries {
    if {$scene eq ""} { read_liberty $path } else { read_liberty -corner $scene $path }
  }
}

# Read the technology, the cells and the routed block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef
read_def $::env(FINAL_DEF)

switch $step {
  abstract {
    # Write the abstract with every used layer covered; the L is cut out of it afterwards
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)
    puts "Views: wrote [file tail $::env(ABSTRACT_RAW)], [llength [[ord::get_db_block] getBTerms]] pins"
  }

  sdc {
    # Read the project constraints at every corner, as after the tree, so
    # that the port budgets count from the tree's mean arrival
    set mode $::env(VIEW_MODE)
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      read_corner $corner $corner
    }
    foreach corner {SS TT FF} {
      read_spef -corner $corner $::env(FINAL_SPEF)
    }

    # Clear the other mode variables, which the constraints read after FLOW_MODE
    foreach name {MODE SIGNOFF_MODE} { unset -nocomplain ::env($name) }
    set ::env(FLOW_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    set sdc_out $views/fabric_router_$mode.sdc
    write_sdc -no_timestamp -digits 4 $sdc_out

    # Check that the result reads without the sign-off install
    set allowed {create_clock create_generated_clock current_design set_case_analysis set_clock_groups
      set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
      set_false_path set_input_delay set_input_transition set_load set_max_delay set_min_delay
      set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units
      set_max_transition set_max_capacitance set_max_fanout set_drive set_fanout_load set_wire_load_model
      set_operating_conditions set_max_area set_clock_sense set_sense group_path}
    set object_query {^(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells|get_lib_pins|all_inputs|all_outputs|all_clocks|all_registers)$}
    set file [open $sdc_out]
    set count 0
    set commands {}
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} continue
      set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
      set bare [regsub -all {\{[^{}]*\}} $line {{}}]
      set nested [lmap {all name} [regexp -all -inline {\[\s*([^]\s]+)} $bare] { set name }]
      if {$command ni $allowed || [llength [lsearch -all -inline -not -regexp $nested $object_query]]
          || [regexp {\msource\M|at_mean_arrival|mean_clock_arrival} $line]} {
        close $file
        fail "$sdc_out line $number is no plain SDC command: $line"
      }
      dict incr commands $command
      incr count
    }
    close $file
    if {![dict exists $commands create_clock]} { fail "$sdc_out creates no clock" }
    puts "Views: wrote [file tail $sdc_out], $count commands ([join [lmap {name times} $commands {string cat $name " " $times}] {, }])"
  }

  timing {
    set corner $::env(VIEW_CORNER)
    read_corner $corner

    # Drop the port drivers from the stand-alone constraints. The timing
    # model counts the clock port's driver into every arc, and the top adds
    # its own driver again.
    set model_sdc $::env(VIEW_WORK)/model_$corner.sdc
    set input [open $::env(VIEW_SDC)]
    set output [open $model_sdc w]
    set dropped 0
    while {[gets $input line] >= 0} {
      if {[string match set_driving_cell* $line]} { incr dropped; continue }
      puts $output $line
    }
    close $input
    close $output
    if {!$dropped} { fail "[file tail $::env(VIEW_SDC)] has no set_driving_cell to drop" }
    read_sdc $model_sdc
    read_spef $::env(FINAL_SPEF)

    set lib_out $views/fabric_router_$corner.lib
    write_timing_model -library_name fabric_router_$corner -cell_name fabric_router $lib_out.raw

    # Mark the view as an estimate: the macro has only a typical view
    set note "Estimate: rests on the typical view of the $macro macros at every corner; the arcs hold no derates"
    set input [open $lib_out.raw]
    set text [read $input]
    close $input
    if {![regsub {\n(\s*)comment\s*:\s*"";} $text "\n\\1comment : \"$note\" ;" text]
        && ![regsub {(library\s*\([^)]*\)\s*\{)} $text "\\1\n  comment : \"$note\" ;" text]} {
      fail "no library group in $lib_out.raw"
    }
    set output [open $lib_out w]
    puts $output "/* $note. */"
    puts -nonewline $output $text
    close $output
    file delete $lib_out.raw
    puts "Views: wrote [file tail $lib_out] from [file tail $::env(VIEW_SDC)] without its $dropped port drivers"
  }

  default {
    fail "unknown step $step"
  }
}
