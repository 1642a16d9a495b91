# file: rtl/rtr_switch_allocator.sv
# run: main:dwrr
# expect: out of round-robin order
/^            if (reset) begin$/{n;s/^              port_first <= 1'b1;$/              port_first <= 1'b0;/;}
