# file: rtl/rtr_admission.sv
# run: main:twin_loop
# expect: credit of slot
s/^  assign release_slot = departure_valid \&\& !keep\[departure_vc\];$/&\n  logic [NUM_VCS-1:0] discard_late;\n  always_ff @(posedge clk) for (int v = 0; v < NUM_VCS; v++) discard_late[v] <= arrival_hit[v] \&\& !arrival_routed;/
s/COUNT_BITS'(arrival_hit\[v\] \&\& !arrival_routed)/COUNT_BITS'(discard_late[v])/
s/^      vc_enable\[v\] = reset || arrival_hit\[v\]/      vc_enable[v] = reset || discard_late[v] || arrival_hit[v]/
