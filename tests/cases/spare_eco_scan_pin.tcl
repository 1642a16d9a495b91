# Move one register's scan input to the scan net of another register

set block [ord::get_db_block]
set scan_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend scan_pins $iterm
  if {[llength $scan_pins] == 2} break
}
lassign $scan_pins moved other
set from [$moved getNet]
$moved disconnect
$moved connect [$other getNet]
puts "Fault: [[$moved getInst] getName]/SI moved from [$from getName] to [[$other getNet] getName]"
