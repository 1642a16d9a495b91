# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: read of 0x1e4 returned 0x00000000, expected 0x00000001
s/^      end else if (write_allowed & control_hit & ahb_hwdata\[0\]) begin$/      end else if (write_allowed \& control_hit) begin/
s/^        route_lock <= 1'b1;$/        route_lock <= ahb_hwdata[0];/
