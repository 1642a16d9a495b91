# Technology set-up from the installed kit

set kit [file join $::env(FLOW_HOME) platforms asap7]
set out [file normalize [lindex $argv 0]]
if {$out eq "" || ![file isdirectory $kit]} {
  puts stderr "Error: usage tclsh flow/platform.tcl OUTPUT_DIR, with FLOW_HOME set"
  exit 1
}

# Choices
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set min_signal_layer M2
set max_signal_layer M7
set supply_layers {M1 M2 M5 M8 M9}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set flavors {L SL}
set primary L

# The clock gate wrapper instantiates the regular-Vt gate, and the
# specification names the regular-Vt buffer as the port driver.
set extra_cells {ICGx1_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Flip-flops with a scan twin of the same drive, so that the scan swap stays
# exact. DFFHQx4 has no twin, and every other sequential cell is barred.
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL* DFFASRHQN*
  *_R
}

set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx1_ASAP7_75t_R}
set hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
# Fillers of every flavor in use, the regular-Vt extra cells' too, as a gap
# next to a cell takes a filler of its implant
set filler_cells {}
foreach flavor [concat $flavors R] {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend filler_cells ${name}_ASAP7_75t_$flavor }
}
set tap_cells {TAPCELL_ASAP7_75t_L}
set macros {fakeregfile_128x64}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc fail {message} {
  puts stderr "Error: $message"
  exit 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Collect the cells of each flavor from the slow libraries
set lib_dir [file join $kit lib NLDM]
array set flavor_cells {}
foreach flavor {L SL R} {
  set tag [dict get {L LVT SL SLVT R RVT} $flavor]
  set flavor_cells($flavor) {}
  foreach path [glob [file join $lib_dir asap7sc7p5t_*_${tag}_SS_nldm_*.lib*]] {
    if {[string match *FAKE* $path]} continue
    foreach {match name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
      lappend flavor_cells($flavor) $name
    }
  }
  set flavor_cells($flavor) [lsort -unique $flavor_cells($flavor)]
  puts "Kit: [llength $flavor_cells($flavor)] cells of flavor $tag"
}
set kit_cells [lsort -unique [concat $flavor_cells(L) $flavor_cells(SL) $flavor_cells(R)]]

# Physical-only cells (taps, fill and decap) stand in the LEF alone
set physical_cells {}
foreach flavor {L SL R} {
  set text [read_text [file join $kit lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]]
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
    if {$name ni $kit_cells} { lappend physical_cells $name }
  }
}
set kit_cells [lsort -unique [concat $kit_cells $physical_cells]]

# The kit's own don't-use patterns must all stay
set kit_config [read_text [file join $kit config.mk]]
foreach {match patterns} [regexp -all -inline -line {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $kit_config] {
  foreach pattern $patterns {
    if {$pattern ni $dont_use} { fail "the kit's don't-use pattern $pattern is dropped" }
  }
}

# Check every named cell and pattern against the kit
foreach pattern $dont_use {
  if {[llength [lsearch -all -glob $kit_cells $pattern]] == 0} { fail "don't-use pattern $pattern matches no cell of the kit" }
}
foreach cell [concat $extra_cells $clock_tree_cells $clock_gate_cells $hold_cells $tie_cells $filler_cells $tap_cells] {
  if {$cell ni $kit_cells} { fail "$cell is not a cell of the kit" }
}
foreach {flop scan} $scan_pairs {
  foreach flavor $flavors {
    foreach cell [list ${flop}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor] {
      if {$cell ni $kit_cells} { fail "$cell is not a cell of the kit" }
    }
  }
}

# Check the layers against the technology LEF
set tech_lef [file join $kit lef asap7_tech_1x_201209.lef]
set tech_text [read_text $tech_lef]
set routing_layers {}
set layer ""
foreach line [split $tech_text \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name }
  if {$layer ne "" && [regexp {^\s+TYPE\s+ROUTING} $line]} { lappend routing_layers $layer }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
foreach layer $all_layers {
  if {$layer ni $routing_layers} { fail "layer $layer is not a routing layer of the kit" }
}
if {[lsearch $routing_layers $max_signal_layer] > [lsearch $routing_layers M7]} {
  fail "signals may not go above M7"
}

# Logic cells: the chosen flavors, less the don't-use patterns and the ties,
# which stand in the tie list alone
set logic_cells {}
foreach flavor $flavors {
  foreach cell $flavor_cells($flavor) {
    if {![matches_any $cell [concat $dont_use TIE*]]} { lappend logic_cells $cell }
  }
}

# Hold cells: the delay cells and every logic buffer. The hold repair picks
# any usable buffer by its delay, and gave 26 of release 3.0's hold buffers
# BUFx4 after the tree.
lappend hold_cells {*}[lsearch -all -inline -glob $logic_cells BUF*]
set scan_cells {}
foreach {flop scan} $scan_pairs {
  foreach flavor $flavors { lappend scan_cells ${scan}_ASAP7_75t_$flavor }
}

# Link the kit's files, then replace what is narrowed
file delete -force $out
file mkdir $out
foreach entry [glob -tails -directory $kit *] {
  if {$entry in {config.mk openRoad}} continue
  file link -symbolic [file join $out $entry] [file join $kit $entry]
}
file mkdir [file join $out openRoad]
foreach entry [glob -tails -directory [file join $kit openRoad] *] {
  if {$entry eq "make_tracks.tcl"} continue
  file link -symbolic [file join $out openRoad $entry] [file join $kit openRoad $entry]
}

# Tracks: the kit's own, for the layers in use only
set tracks ""
foreach line [split [read_text [file join $kit openRoad make_tracks.tcl]] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $all_layers} {
    append tracks $line \n
  }
}
foreach layer $all_layers {
  if {![regexp "make_tracks $layer " $tracks]} { fail "the kit gives no tracks for $layer" }
}
write_text [file join $out openRoad make_tracks.tcl] $tracks

# Cell lists, one name a line
set lists [file join $out lists]
foreach {name cells} [list \
    logic $logic_cells scan $scan_cells clock_tree $clock_tree_cells clock_gate $clock_gate_cells \
    hold $hold_cells tie $tie_cells filler $filler_cells tap $tap_cells macro $macros \
    lvt $flavor_cells(L) slvt $flavor_cells(SL) port_driver {BUFx4_ASAP7_75t_R}] {
  write_text [file join $lists $name.txt] "[join [lsort -unique $cells] \n]\n"
}
write_text [file join $lists dont_use.txt] "[join $dont_use \n]\n"
write_text [file join $lists scan_pairs.txt] "[join [lmap {flop scan} $scan_pairs { list $flop $scan }] \n]\n"
write_text [file join $lists layers.txt] \
  "signal $min_signal_layer $max_signal_layer\nsignal_range $signal_layers\nsupply $supply_layers\n"

# Make settings that narrow the kit's config.mk
set flavor_words [lmap flavor $flavors { dict get {L LVT SL SLVT} $flavor }]
set config "# Generated by flow/platform.tcl from the kit's platform, do not edit

export ASAP7_USE_VT = $flavor_words
export CORNER = WC
include \$(FLOW_HOME)/platforms/asap7/config.mk

export DONT_USE_CELLS = [join $dont_use]
export MAKE_TRACKS = $out/openRoad/make_tracks.tcl
export MIN_ROUTING_LAYER = $min_signal_layer
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = $max_signal_layer
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$primary H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$primary L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$primary A Y
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_$primary
export CTS_BUF_LIST = [join $clock_tree_cells]
export FILL_CELLS = [join $filler_cells]
export TAP_CELL_NAME = [lindex $tap_cells 0]
export PLATFORM_LISTS = $lists

# Regular-Vt views, for the clock gate cell and the port driver alone
export ADDITIONAL_LEFS += \$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export GDS_FILES += \$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export RVT_SLOW_LIB_FILES = \$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export RVT_FAST_LIB_FILES = \$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
"
write_text [file join $out config.mk] $config

puts "Platform: [llength $logic_cells] logic cells, [llength $scan_cells] scan cells, signals $min_signal_layer-$max_signal_layer, written to $out"
