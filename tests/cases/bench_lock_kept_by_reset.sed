# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: read of 0x1e4 returned 0x00000001, expected 0x00000000
s/^        route_lock <= 1'b0;$/        route_lock <= route_lock;/
