# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: hreadyout 1 hresp 0, expected 0 1 (write 0x000
s/^  assign route_locked_write = pending_write & route_hit & route_lock;$/  assign route_locked_write = 1'b0;/
