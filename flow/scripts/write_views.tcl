# Hand-off views of the routed block, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# Read the technology, the cells of every flavor and the macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FINAL_DEF)

# Write the abstract once, from the typical session
if {$corner eq "TT"} {
  write_abstract_lef $views/fabric_router.lef
  puts "Views: wrote fabric_router.lef"
}

# Read the corner's libraries; the macro has only a typical view
foreach flavor {LVT RVT SLVT} {
  foreach path [lsort [glob $kit_lib/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
    read_liberty $path
  }
}
read_liberty $kit_lib/fakeregfile_128x64.lib

# Read the functional constraints and the extracted parasitics, then drive the
# inputs ideally: the timing model would count a port driver into every arc
set ::env(FLOW_MODE) func
read_sdc $::env(VIEW_SDC)
set_drive 0 [all_inputs]
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name fabric_router_$corner $views/fabric_router_$corner.lib
puts "Views: wrote fabric_router_$corner.lib"
