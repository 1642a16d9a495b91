# file: rtl/rtr_input_unit.sv
# run: main:twin_loop
# expect: sink 3 VC 1: unexpected header
s/^  assign table_route = route_table\[receive_data\[DEST_BITS-1:0\]\];$/  logic [ROUTE_ENTRIES-1:0][PORT_BITS-1:0] route_table_late; always_ff @(posedge clk) route_table_late <= route_table; assign table_route = route_table_late[receive_data[DEST_BITS-1:0]];/
