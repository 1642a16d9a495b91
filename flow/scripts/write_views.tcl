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

# Figure of a port, or "" where nothing is timed
proc port_figure {port property} {
  set value [get_property [sta::get_port_pin $port] $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# Slacks of a port from its own pin, setup then hold, rise then fall, or
# "" where nothing is timed. A port that is held by case analysis, or
# that reaches no check, reads a slack of 0 at every edge, so a path search
# tells it from a port whose slack is truly 0.
proc port_slacks {port} {
  set pin [sta::get_port_pin $port]
  set none {"" "" "" ""}
  if {[sta::pin_case_logic_value $pin] ne "X"} { return $none }
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
  }
  if {[llength [lsearch -all -regexp $slacks {^-?0(\.0*)?$}]] == 4} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $option $port -path_delay min_max]]} { return $none }
  }
  return $slacks
}

# Round a figure in the direction that keeps the view pessimistic
proc rounded {value direction} {
  set scaled [expr {$value * 1000.0}]
  set scaled [expr {$direction eq "up" ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)}]
  return [format %.3f [expr {$scaled == 0 ? 0.0 : $scaled / 1000.0}]]
}

# Copy the nets of the output ports out of the extraction, with the names they use
proc write_port_spef {source target} {
  set input [open $source]
  set header {}
  set names {}
  set ports {}
  set nets {}
  set section header
  while {[gets $input line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section names; continue }
      {\*PORTS*} { set section ports; continue }
      {\*D_NET *} { set section net; set net [list $line]; set keep 0; continue }
      {\*END*} {
        lappend net $line
        if {$keep} { lappend nets {*}$net "" }
        set section between
        continue
      }
    }
    switch $section {
      header { lappend header $line }
      names { if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} { dict set names $index $name } }
      ports { if {[regexp {^\S+\s+O\M} $line]} { lappend ports $line } }
      net {
        lappend net $line
        if {[string match "\\*P * O*" $line]} { set keep 1 }
      }
    }
  }
  close $input
  set used [lsort -integer -unique [lmap {match index} [regexp -all -inline {\*(\d+)[:\s]} [join $nets \n]] { set index }]]
  set output [open $target w]
  puts $output [join $header \n]
  puts $output "*NAME_MAP"
  foreach index $used { puts $output "*$index [dict get $names $index]" }
  puts $output "\n*PORTS"
  puts $output [join $ports \n]
  puts $output ""
  puts $output [join $nets \n]
  close $output
  return [llength $ports]
}

# Capacitance of the net behind a port, pins and wire, in fF
proc port_capacitance {name} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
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
    # The views are written from this session's own timing and not by
    # write_timing_model. That command sets the derates aside while it times,
    # and gives each clock-to-output arc a single table from the latest path,
    # which is optimistic for hold at the top. Here every port is timed with
    # the derates, and the latest figures go into the setup view, the
    # earliest into the hold view.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set stem [expr {$mode eq "func" ? "fabric_router_$corner" : "fabric_router_${mode}_$corner"}]
    read_corner $corner

    # Keep clocks, case analysis, loads and derates. The port drivers go, as
    # the top adds its own (with the clock port's driver, every arc would count
    # it twice). Budgets and uncertainty go too, as the arcs give the block's
    # own share of each path.
    set model_sdc $::env(VIEW_WORK)/model_${mode}_$corner.sdc
    set input [open $::env(VIEW_SDC)]
    set output [open $model_sdc w]
    set dropped {}
    set budget_loads {}
    while {[gets $input line] >= 0} {
      if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line]} {
        fail "[file tail $::env(VIEW_SDC)] has a timing exception, which the views cannot carry: $line"
      }
      if {[regexp {^create_clock\M.*-waveform} $line]} {
        fail "[file tail $::env(VIEW_SDC)] gives a clock its own waveform; the views take the falling edge at half the period"
      }
      if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line -> command]} {
        dict incr dropped $command
        continue
      }
      if {[regexp {^set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{(.+)\}\]\s*$} $line -> load name]} {
        dict set budget_loads $name [expr {double($load)}]
      }
      puts $output $line
    }
    close $input
    close $output
    if {![dict exists $dropped set_driving_cell]} { fail "[file tail $::env(VIEW_SDC)] has no set_driving_cell to drop" }
    read_sdc $model_sdc
    puts "Views: read [file tail $::env(VIEW_SDC)] without [join [lmap {command count} $dropped {string cat "$count $command"}] {, }]"

    set clocks [all_clocks]
    if {[llength $clocks] != 1} { fail "mode $mode has [llength $clocks] clocks; the views take one" }
    set clock [get_name [lindex $clocks 0]]
    set period [get_property [lindex $clocks 0] period]
    set clock_ports [lmap pin [get_property [lindex $clocks 0] sources] { get_full_name $pin }]
    set falling [llength [all_registers -fall_clock $clock -edge_triggered]]
    set latches [llength [all_registers -clock $clock -level_sensitive]]
    if {$falling || $latches} { fail "$falling registers on the falling edge and $latches latches; the views hold rising-edge arcs only" }

    # Launch every data input at the clock edge
    set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      $bterm getName
    }]
    set data_inputs {}
    set outputs {}
    foreach port [get_ports *] {
      set name [get_name $port]
      if {$name in $supplies} continue
      switch [get_property $port direction] {
        input { if {$name ni $clock_ports} { lappend data_inputs $port } }
        output { lappend outputs $port }
      }
    }
    set_input_delay 0 -clock $clock $data_inputs
    read_spef $::env(FINAL_SPEF)

    # An input that reaches an output without a register would need an arc
    # that the views do not have
    set through [find_timing_paths -from $data_inputs -to $outputs -unconstrained -path_delay max]
    if {[llength $through]} {
      set path [lindex $through 0]
      fail "[get_full_name [get_property $path startpoint]] reaches [get_full_name [get_property $path endpoint]] without a register"
    }
    puts "Views: $clock at $period ps, [llength $data_inputs] data inputs and [llength $outputs] outputs timed at $corner with the derates"

    # Input constraints from each input's worst slack. With the input at the
    # edge and no uncertainty, setup is the period less the setup slack, and
    # hold is the hold slack negated.
    set constraints {}
    foreach port $data_inputs {
      lassign [port_slacks $port] setup_rise setup_fall hold_rise hold_fall
      foreach transition {rise fall} {
        set setup [set setup_$transition]
        set hold [set hold_$transition]
        if {$setup ne ""} { dict set constraints [get_name $port] setup $transition [rounded [expr {$period - $setup}] up] }
        if {$hold ne ""} { dict set constraints [get_name $port] hold $transition [rounded [expr {-$hold}] up] }
      }
    }

    # Insertion delay of the clock, earliest and latest, at the register clock pins
    set insertion {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach transition {rise fall} {
        foreach side {min max} {
          set value [get_property $pin arrival_${side}_$transition]
          if {![string is double -strict $value] || abs($value) > 1e20} continue
          if {$transition eq "fall"} { set value [expr {$value - $period / 2.0}] }
          if {![dict exists $insertion $side $transition]
              || ($side eq "min" ? $value < [dict get $insertion $side $transition] : $value > [dict get $insertion $side $transition])} {
            dict set insertion $side $transition $value
          }
        }
      }
    }

    # Clock-to-output tables over the load, at the budgets' load and the
    # kit's steps around it. A load set after the extraction is read is timed
    # with the reduced network of the load before it, so the extraction of
    # the output nets is read again after each new load.
    set table_loads [lsort -real -unique [list 1.44 2.88 11.52 23.04 46.08 {*}[dict values $budget_loads]]]
    set port_spef $::env(VIEW_WORK)/ports_${mode}_$corner.spef
    file delete $port_spef
    set figures {}
    foreach load [list budget {*}$table_loads] {
      if {$load ne "budget"} {
        set missing [lmap port $outputs {
          if {[dict exists $figures [get_name $port] $load]} continue
          set port
        }]
        if {![llength $missing]} continue
        if {![file exists $port_spef]} {
          puts "Views: [write_port_spef $::env(FINAL_SPEF) $port_spef] output nets copied to [file tail $port_spef]"
        }
        set_load -pin_load $load $outputs
        read_spef $port_spef
      }
      foreach port $outputs {
        set name [get_name $port]
        set at [expr {$load eq "budget" ? ([dict exists $budget_loads $name] ? [dict get $budget_loads $name] : "") : $load}]
        if {$at eq "" || [dict exists $figures $name $at]} continue
        dict set figures $name $at {}
        foreach transition {rise fall} {
          foreach side {max min} {
            set arrival [port_figure $port arrival_${side}_$transition]
            set slew [port_figure $port slew_${side}_$transition]
            if {$arrival eq ""} continue
            dict set figures $name $at $side $transition [list $arrival $slew]
          }
        }
      }
      puts "Views: outputs timed at [expr {$load eq "budget" ? "their budget loads" : "$load fF"}]"
    }

    # Write the setup and the hold view
    set kit_library [open [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib] 0]]
    set kit_head [read $kit_library 4000]
    close $kit_library
    foreach name {nom_process nom_temperature nom_voltage} {
      if {![regexp "\\m$name\\s*:\\s*(\[-\\d.\]+)" $kit_head -> value]} { fail "no $name in the $corner cell library" }
      set kit($name) $value
    }
    source [file join [file dirname [info script]] outline.tcl]
    outline_read
    lassign $outline(die) die_x1 die_y1 die_x2 die_y2
    lassign $outline(notch) notch_x1 notch_y1 notch_x2 notch_y2
    set area [expr {(($die_x2 - $die_x1) * ($die_y2 - $die_y1) - ($notch_x2 - $notch_x1) * ($notch_y2 - $notch_y1))
      / double($outline(dbu)) / $outline(dbu)}]
    set clock_pin [lindex $clock_ports 0]

    set buses {}
    foreach port [get_ports *] {
      set name [get_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus $bit }
    }

    foreach check {setup hold} {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set toward [expr {$check eq "setup" ? "up" : "down"}]
      set library ${stem}_$check
      set note "Estimate: rests on the typical view of the $macro macros at every corner. [string totitle $check] view of mode $mode at $corner, with the block's derates in every arc"

      # Pin groups
      set groups {}
      foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in $supplies} continue
        set lines {}
        switch [get_property $port direction] {
          input {
            lappend lines "direction : input;" "capacitance : [format %.4f [port_capacitance $name]];"
            if {$name eq $clock_pin} {
              lappend lines "clock : true;"
              foreach tree {min max} {
                if {![dict exists $insertion $tree]} continue
                lappend lines "timing () {" "  timing_type : ${tree}_clock_tree_path;" "  timing_sense : positive_unate;"
                dict for {transition value} [dict get $insertion $tree] {
                  lappend lines "  cell_$transition (scalar) {" "    values (\"[rounded $value [expr {$tree eq "max" ? "up" : "down"}]]\");" "  }"
                }
                lappend lines "}"
              }
            } else {
              foreach constraint {setup hold} {
                if {![dict exists $constraints $name $constraint]} continue
                lappend lines "timing () {" "  related_pin : \"$clock_pin\";" "  timing_type : ${constraint}_rising;"
                dict for {transition value} [dict get $constraints $name $constraint] {
                  lappend lines "  ${transition}_constraint (scalar) {" "    values (\"$value\");" "  }"
                }
                lappend lines "}"
              }
            }
          }
          output {
            lappend lines "direction : output;" "max_capacitance : [lindex $table_loads end];"
            set first [lindex $table_loads 0]
            if {[dict exists $figures $name $first $side]} {
              lappend lines "timing () {" "  related_pin : \"$clock_pin\";" "  timing_type : rising_edge;"
              foreach transition {rise fall} {
                if {![dict exists $figures $name $first $side $transition]} continue
                set delays [lmap load $table_loads { rounded [lindex [dict get $figures $name $load $side $transition] 0] $toward }]
                set slews [lmap load $table_loads { format %.3f [lindex [dict get $figures $name $load $side $transition] 1] }]
                lappend lines "  cell_$transition (load) {" "    values (\"[join $delays {, }]\");" "  }"
                lappend lines "  ${transition}_transition (load) {" "    values (\"[join $slews {, }]\");" "  }"
              }
              lappend lines "}"
            }
          }
          default continue
        }
        dict set groups $name $lines
      }

      set file [open $views/$library.lib w]
      puts $file "/* $note. */"
      puts $file "library ($library) {"
      puts $file "  comment : \"$note\";"
      puts $file "  delay_model : table_lookup;"
      puts $file "  time_unit : \"1ps\";"
      puts $file "  voltage_unit : \"1V\";"
      puts $file "  current_unit : \"1mA\";"
      puts $file "  pulling_resistance_unit : \"1kohm\";"
      puts $file "  leakage_power_unit : \"1pW\";"
      puts $file "  capacitive_load_unit (1, ff);"
      foreach name {nom_process nom_temperature nom_voltage} { puts $file "  $name : $kit($name);" }
      puts $file "  voltage_map (VDD, $kit(nom_voltage));"
      puts $file "  voltage_map (VSS, 0);"
      foreach edge {rise fall} {
        puts $file "  input_threshold_pct_$edge : 50;"
        puts $file "  output_threshold_pct_$edge : 50;"
        puts $file "  slew_lower_threshold_pct_$edge : 10;"
        puts $file "  slew_upper_threshold_pct_$edge : 90;"
      }
      puts $file "  slew_derate_from_library : 1;"
      puts $file "  lu_table_template (load) {"
      puts $file "    variable_1 : total_output_net_capacitance;"
      puts $file "    index_1 (\"[join $table_loads {, }]\");"
      puts $file "  }"
      dict for {bus bits} $buses {
        puts $file "  type ($bus) {"
        puts $file "    base_type : array;"
        puts $file "    data_type : bit;"
        puts $file "    bit_width : [llength $bits];"
        puts $file "    bit_from : [tcl::mathfunc::max {*}$bits];"
        puts $file "    bit_to : [tcl::mathfunc::min {*}$bits];"
        puts $file "    downto : true;"
        puts $file "  }"
      }
      puts $file "  cell (fabric_router) {"
      puts $file "    area : [format %.3f $area];"
      puts $file "    is_macro_cell : true;"
      puts $file "    pg_pin (VDD) {"
      puts $file "      voltage_name : VDD;"
      puts $file "      pg_type : primary_power;"
      puts $file "    }"
      puts $file "    pg_pin (VSS) {"
      puts $file "      voltage_name : VSS;"
      puts $file "      pg_type : primary_ground;"
      puts $file "    }"
      set written {}
      foreach name [lsort -dictionary [dict keys $groups]] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
          if {$bus in $written} continue
          lappend written $bus
          set bits [lsort -integer -decreasing [dict get $buses $bus]]
          puts $file "    bus ($bus) {"
          puts $file "      bus_type : $bus;"
          puts $file "      [lindex [dict get $groups $bus\[[lindex $bits 0]\]] 0]"
          foreach bit $bits {
            puts $file "      pin (\"$bus\[$bit\]\") {"
            foreach line [dict get $groups $bus\[$bit\]] { puts $file "        $line" }
            puts $file "      }"
          }
          puts $file "    }"
        } else {
          puts $file "    pin ($name) {"
          foreach line [dict get $groups $name] { puts $file "      $line" }
          puts $file "    }"
        }
      }
      puts $file "  }"
      puts $file "}"
      close $file
      puts "Views: wrote $library.lib, [dict size $groups] pins, [dict size $constraints] of them with constraints"
    }
  }

  default {
    fail "unknown step $step"
  }
}
