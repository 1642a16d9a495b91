# Extraction set-up

foreach name {PLATFORM_DIR BUFFER_MACRO LAYOUT_DEF EXTRACTION_CUT_RESISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Extraction: FAIL $name is not set"
    exit 1
  }
}

# Read the kit's LEFs and the routed layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/$::env(BUFFER_MACRO).lef
read_def $::env(LAYOUT_DEF)

# Give the cut layers the kit's via resistance, in ohms. The technology LEF
# has none, and the extraction takes a via's resistance from its cut layer.
dict for {layer ohms} $::env(EXTRACTION_CUT_RESISTANCE) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    puts "Extraction: FAIL $layer is no cut layer"
    exit 1
  }
  $cut setResistance $ohms
}

# Use the one model of the kit's rules
set ::extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
