# Filler cells around the patch's new cells

set start_time [clock seconds]
foreach name {STEP_DB_IN STEP_DB_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Patch fill: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(STEP_DB_IN)

# Fill the rows with the flow's fillers and join their supply pins
set path $::env(PLATFORM_DIR)/lists/filler.txt
if {![file exists $path]} {
  puts "Patch fill: FAIL no filler list $path"
  exit 1
}
set channel [open $path r]
set fillers [split [string trim [read $channel]] \n]
close $channel
filler_placement $fillers
global_connect
if {[catch { check_placement -verbose } message]} {
  puts "Patch fill: FAIL placement check: $message"
  exit 1
}

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} { incr count }
}
write_db $::env(STEP_DB_OUT)
puts "Patch fill: $count filler cells, written to $::env(STEP_DB_OUT) in [expr {[clock seconds] - $start_time}] s"
