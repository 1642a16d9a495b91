+incdir+.
tb/twin_tb.sv
tb/rtr_link_read_check.sv
