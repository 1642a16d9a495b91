# file: rtl/rtr_ahb_regs.sv
# run: main:route_lock
# expect: AHB: hreadyout 1 hresp 0, expected 0 1 (write 0x000
s/^  if (HAS_CONTROL) begin : g_control$/  logic [1:0] lock_late;\n  always_ff @(posedge clk) lock_late <= {lock_late[0], write_allowed \& control_hit \& ahb_hwdata[0]};\n&/
s/^      end else if (write_allowed & control_hit & ahb_hwdata\[0\]) begin$/      end else if (lock_late[1]) begin/
