# Spoiled copy of a layout, as DEF

foreach name {DESIGN_DB CHECK_EDIT DEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Spoil: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(DESIGN_DB)
puts "Spoil: applying $::env(CHECK_EDIT)"
source $::env(CHECK_EDIT)
write_def $::env(DEF_OUT)
puts "Spoil: wrote $::env(DEF_OUT)"
