# Fabric router constraints

# Mode: func or shift, from sign-off's mode or the flow's FLOW_MODE
set mode func
foreach name {FLOW_MODE MODE SIGNOFF_MODE} {
  if {[info exists ::env($name)]} { set mode $::env($name) }
  if {[info exists ::$name]} { set mode [set ::$name] }
}
if {$mode ni {func shift}} {
  error "fabric_router.sdc: unknown mode $mode"
}

proc ports_of {direction patterns {except {}}} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction && [get_name $port] ni $except} { lappend found $port }
  }
  return $found
}

# Fabric clock period in ps: 1111 for the 900 MHz block, or CLK_PERIOD_PS from
# sign-off's variables or the flow's environment (1000 for the 1 GHz grade)
set clk_period 1111
foreach name {CLK_PERIOD_PS} {
  if {[info exists ::env($name)]} { set clk_period $::env($name) }
  if {[info exists ::$name]} { set clk_period [set ::$name] }
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
  error "fabric_router.sdc: clock period $clk_period is not a time in ps"
}

# Clocks
if {$mode eq "func"} {
  set clock clk
  create_clock -name clk -period $clk_period [get_ports clk]
} else {
  set clock scan_clk
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Mode pins
if {$mode eq "func"} {
  # Functional mode: the clock mux passes clk and every scan flop takes D.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift off, clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the scan clock is stopped. The mux's gates meet both
  # clock pins, and a running scan_clk would be timed as a gating signal on clk.
  set_case_analysis 0 [get_ports scan_clk]
} else {
  # Shift mode: the clock mux passes scan_clk.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the fabric clock is stopped, as the two clocks never run together.
  set_case_analysis 0 [get_ports clk]
}

# Derates: 5% on cells and nets, 10% on the macro, whose Liberty is typical-only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

if {$mode eq "func"} {
  # Link-layer ports
  set_input_delay {*}$outside -max 390 [ports_of input {ll0_* ll1_*}]
  set_input_delay {*}$outside -min 0 [ports_of input {ll0_* ll1_*}]
  set_output_delay {*}$outside -max 390 [ports_of output {ll0_* ll1_*}]
  set_output_delay {*}$outside -min 0 [ports_of output {ll0_* ll1_*}]

  # Media-controller ports
  set_input_delay {*}$outside -max 500 [ports_of input {mc0_* mc1_*}]
  set_input_delay {*}$outside -min 0 [ports_of input {mc0_* mc1_*}]
  set_output_delay {*}$outside -max 500 [ports_of output {mc0_* mc1_*}]
  set_output_delay {*}$outside -min 0 [ports_of output {mc0_* mc1_*}]

  # Twin-router port
  set_input_delay {*}$outside -max 610 [ports_of input tw_*]
  set_input_delay {*}$outside -min 0 [ports_of input tw_*]
  set_output_delay {*}$outside -max 610 [ports_of output tw_*]
  set_output_delay {*}$outside -min 0 [ports_of output tw_*]

  # AHB-Lite slave
  set_input_delay {*}$outside -max 555 [ports_of input ahb_*]
  set_input_delay {*}$outside -min 0 [ports_of input ahb_*]
  set_output_delay {*}$outside -max 555 [ports_of output ahb_*]
  set_output_delay {*}$outside -min 0 [ports_of output ahb_*]

  # Reset, scan clock and test pins
  set other_inputs [ports_of input {rst_n scan_clk test_mode scan_en scan_in*}]
  set_input_delay {*}$outside -max 555 $other_inputs
  set_input_delay {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max 555 [ports_of output scan_out*]
  set_output_delay {*}$outside -min 0 [ports_of output scan_out*]
} else {
  # Every pin against the scan clock
  set data_inputs [ports_of input * $clock]
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
