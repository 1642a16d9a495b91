# Router markers: three on the notch's edges, one off it and one between two nets

source [file join [file dirname [info script]] .. .. flow scripts route_markers.tcl]
set ports {ll1_rx_valid ll1_rx_eop ll1_rx_vc[0] ll0_rx_eop}
lassign [route_markers_split [file join [file dirname [info script]] route_markers_fault.rpt] \
  140.406 80.443 234.01 146.26 $ports] total edge others
puts "Route markers: $total, of which $edge between a port and the notch and [llength $others] others"
foreach marker $others { puts "Route markers: $marker" }
if {$edge != 3 || [llength $others] != 2} {
  puts "Route markers: FAIL the split is $edge and [llength $others], where 3 and 2 are expected"
  exit 1
}
puts "Route markers: PASS, the marker off the edge and the short between nets count"
