# Synthesis of the fabric router

# Read the words: name=value
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: cannot read the word $word" }
  set setting($key) $value
}
foreach key {platform out sdc signoff_sdc files top threads} {
  if {![info exists setting($key)]} { error "synth.tcl: $key= is missing" }
}
set platform $setting(platform)
set out $setting(out)
set lib_dir $platform/lib/NLDM
file mkdir $out

proc read_list {path} {
  set channel [open $path r]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $channel
  return $names
}

set_thread_count $setting(threads)

# Libraries at the slow corner, the macro last since the first sets the units
set libraries {}
foreach flavor {LVT SLVT} {
  lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_SS_nldm_*.lib*]]
}
lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty -dont_use [read_list $platform/lists/dont_use.txt] {*}$libraries

# Tie cells of the primary flavor
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Design
set parameters {}
if {[info exists setting(depth)]} { lappend parameters -parameter BUFFER_DEPTH=$setting(depth) }
read_rtl -top $setting(top) {*}$parameters {*}[read_list $setting(files)]

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname $setting(signoff_sdc)] $setting(sdc)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$setting(top).v
