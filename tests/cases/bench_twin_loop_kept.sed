# file: rtl/rtr_input_unit.sv
# run: twin:twin_loop
# expect: each loop slot crosses once
s/^  assign slot_routed = slot_route < PORT_BITS'(NUM_PORTS) \&\& !twin_loop;$/  assign slot_routed = slot_route < PORT_BITS'(NUM_PORTS);/
