# Constraints with a port name that matches nothing

source [file join [file dirname [info script]] .. .. constraints fabric_router.sdc]

# A misspelt port: the load lands on nothing
set_load 5 [get_ports ahb_hrdata_typo]
