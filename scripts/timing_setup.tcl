# Layout timing set-up for the measurement scripts

# Stop with a failure line of the calling script
proc setup_fail {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

foreach name {PLATFORM_DIR BUFFER_MACRO FLOW_SDC_FILE} {
  if {![info exists ::env($name)]} { setup_fail "$name is not set" }
}
set ::repo [file normalize [file join [file dirname [info script]] ..]]

# Libraries of both corners, the macro's typical view last in each
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  set libraries {}
  foreach flavor {LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_${tag}_nldm_*.lib*]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  lappend libraries $lib_dir/$::env(BUFFER_MACRO).lib
  foreach path $libraries { read_liberty -corner $corner $path }
}

# Layout: a database of the flow, or a DEF with the kit's LEFs
if {[info exists ::env(DESIGN_DB)] && $::env(DESIGN_DB) ne ""} {
  if {![file exists $::env(DESIGN_DB)]} { setup_fail "no database $::env(DESIGN_DB)" }
  read_db $::env(DESIGN_DB)
} elseif {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  if {![file exists $::env(LAYOUT_DEF)]} { setup_fail "no layout $::env(LAYOUT_DEF)" }
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  read_lef $lef_dir/$::env(BUFFER_MACRO).lef
  read_def $::env(LAYOUT_DEF)
} else {
  setup_fail "neither DESIGN_DB nor LAYOUT_DEF is set"
}

# Constraints of one mode, read as after the tree
proc read_mode {mode {tree_built 1}} {
  set ::env(FLOW_MODE) $mode
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC_FILE)
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Extracted parasitics, one file for both corners or one each
proc read_extraction {spef_slow spef_fast} {
  foreach corner {slow fast} path [list $spef_slow $spef_fast] {
    if {![file exists $path]} { setup_fail "no parasitics $path" }
    read_spef -corner $corner $path
  }
}
