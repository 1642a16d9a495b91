+incdir+.
tb/fabric_router_tb.sv
