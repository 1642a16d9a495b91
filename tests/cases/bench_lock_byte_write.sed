# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: hreadyout 1 hresp 0, expected 0 1 (write 0x1e4
s/^  assign static_error = pending_format_error | /  assign static_error = (pending_format_error \& ~control_hit) | /
