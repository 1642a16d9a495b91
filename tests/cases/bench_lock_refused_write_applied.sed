# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: read of 0x000 returned 0x00000001, expected 0x00000003
s/^      end else if (write_allowed & route_hit & (pending_address\[5:0\] == 6'(d))) begin$/      end else if ((write_allowed | (finish \& route_locked_write)) \& route_hit \& (pending_address[5:0] == 6'(d))) begin/
