# Spare cell dont_touch marks

# Mark the spare gates and tie cells dont_touch, and the nets that the tie cells
# drive, as spare_cells.tcl leaves them. The spare flops stay unmarked, because
# the clock tree builder stops at a dont_touch sink. A spare is named by the
# prefix and, where a list is given, listed in it. Returns the counts of cells
# and nets marked and of flops left unmarked.
proc spare_marks_apply {block prefix {list_path ""}} {
  set listed {}
  if {$list_path ne ""} {
    set channel [open $list_path r]
    foreach line [split [read $channel] \n] {
      set name [lindex [split [string trim $line] ,] 0]
      if {$name eq "" || $name eq "instance" || [string match #* $name]} continue
      dict set listed $name 1
    }
    close $channel
  }

  set cells 0
  set nets {}
  set flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string equal -length [string length $prefix] $prefix $name]} continue
    if {$list_path ne "" && ![dict exists $listed $name]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} {
      incr flops
      continue
    }
    $inst setDoNotTouch 1
    incr cells
    if {![string match TIELO* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
        dict set nets [$net getName] 1
      }
    }
  }
  return [list $cells [dict size $nets] $flops]
}
