+incdir+.
tb/fabric_router_tb.sv
tb/rtr_link_read_check.sv
