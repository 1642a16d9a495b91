// Link array reads within the buffer depth

`ifndef RTR_LINK_READ_CHECK_SV
`define RTR_LINK_READ_CHECK_SV

module rtr_link_read_check
  import rtr_pkg::*;
#(
  parameter int BUFFER_DEPTH = 128
) (
  input logic clk,
  input logic reset,
  input logic store_valid,
  input logic recycle,
  input logic stack_nonempty,
  input logic [PTR_BITS-1:0] stack_top,
  input logic lookup_pending,
  input logic [2:0] lookup_vc,
  input logic [NUM_VCS-1:0] head_valid_q,
  input logic lookup_more,
  input logic [PTR_BITS-1:0] lookup_head
);

  // Check the stack top when a store pops it
  stack_read_within_depth: assert property (@(posedge clk) disable iff (reset)
    store_valid && !recycle && stack_nonempty |-> stack_top < BUFFER_DEPTH)
    else $error("stack_read_within_depth: free stack top %0d read at depth %0d", stack_top, BUFFER_DEPTH);

  // Check the new head when its successor is taken
  lookup_read_within_depth: assert property (@(posedge clk) disable iff (reset)
    lookup_pending && head_valid_q[lookup_vc] && lookup_more |-> lookup_head < BUFFER_DEPTH)
    else $error("lookup_read_within_depth: head %0d of VC %0d read at depth %0d", lookup_head, lookup_vc,
                BUFFER_DEPTH);

endmodule

// Attach to every buffer manager
bind rtr_buffer_manager rtr_link_read_check #(
  .BUFFER_DEPTH(BUFFER_DEPTH)
) u_link_read_check (
  .clk(clk),
  .reset(reset),
  .store_valid(store_valid),
  .recycle(recycle),
  .stack_nonempty(stack_nonempty),
  .stack_top(stack_top),
  .lookup_pending(lookup_pending),
  .lookup_vc(lookup_vc),
  .head_valid_q(head_valid_q),
  .lookup_more(lookup_more),
  .lookup_head(lookup_head)
);

`endif
