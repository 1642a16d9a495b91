+incdir+.
tb/twin_tb.sv
