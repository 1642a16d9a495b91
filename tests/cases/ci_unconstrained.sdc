# Constraints with one output left without a delay

source [file join [file dirname [info script]] .. .. constraints fabric_router.sdc]

# Drop the budget of one AHB output, which leaves its register's path untimed
unset_output_delay -clock [get_clocks clk] [get_ports {ahb_hrdata[0]}]
