# After detailed routing

source [file join [file dirname [info script]] route_markers.tcl]
set violations [route_violations $::env(REPORTS_DIR)/5_route_drc.rpt [detailed_route_num_drvs]]
if {$violations > 0} {
  error "detailed route: $violations violations left"
}
