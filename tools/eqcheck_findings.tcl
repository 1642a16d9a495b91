# Unknown values of the equivalence reference

lassign $argv findings_path out_path
if {$findings_path eq "" || $out_path eq ""} {
  puts "Error: usage: tclsh eqcheck_findings.tcl FINDINGS OUT"
  exit 1
}
if {![file readable $findings_path]} {
  puts "Error: no findings file $findings_path"
  exit 1
}

# Known sources of x, and the golden_x that each calls for
# The reader gives case statements an x default arm (Const), which the check
# at BUFFER_DEPTH 128 proved unseen under free. A depth below 128 lets the
# 7-bit pointers of each buffer manager read the link array past its end
# (Index, lookup_link and the stack_next warning). The RTL reads x there and
# the netlist any value, so these need dont_care.
set known_x {
  {^Const in fabric_router$} free
  {^Index in fabric_router$} dont_care
  {^g_port\[[0-4]\]\.u_buffer\.lookup_link$} dont_care
}
set known_past_end {rtr_buffer_manager\.sv:[0-9]+: this read of link can pass the end}

# Sort the findings
set golden_x free
set unknown {}
set strict_only {}
set channel [open $findings_path r]
foreach line [split [read $channel] \n] {
  set kind [lindex [split $line] 0]
  set place [string range $line [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    x {
      set matched 0
      foreach {pattern need} $known_x {
        if {[regexp $pattern $place]} {
          set matched 1
          if {$need eq "dont_care"} { set golden_x dont_care }
          break
        }
      }
      if {!$matched} { lappend unknown "x $place" }
    }
    warning {
      if {[string match "*can pass the end*" $place] && ![regexp $known_past_end $place]} {
        lappend unknown "read past an end: $place"
      }
    }
    undriven - z - full_case - parallel_case {
      lappend strict_only "$kind $place"
    }
    stop {
      puts "Error: the reference was not written: $place"
      exit 1
    }
  }
}
close $channel

# Refuse what dont_care would pass unseen
if {[llength $unknown] > 0} {
  puts "Error: unknown values of no known source in the reference ([llength $unknown]):"
  foreach item [lrange $unknown 0 19] { puts "  $item" }
  puts "Review them and name each in tools/eqcheck_findings.tcl, or mend the RTL."
  exit 1
}
if {$golden_x eq "dont_care" && [llength $strict_only] > 0} {
  puts "Error: golden_x: dont_care would also pass these findings unseen:"
  foreach item [lrange $strict_only 0 19] { puts "  $item" }
  exit 1
}

set channel [open $out_path w]
puts $channel "golden_x: $golden_x"
close $channel
if {$golden_x eq "dont_care"} {
  puts "Equivalence: the RTL reads the link array past its end, so an x of the reference may take any value (golden_x: dont_care)"
} else {
  puts "Equivalence: the reference holds no x that needs dont_care (golden_x: free)"
}
