// Slot buffer and per-VC lists of one input

module rtr_buffer_manager
  import rtr_pkg::*;
#(
  parameter int BUFFER_DEPTH = 128
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Routed slot at RC
  input  logic store_valid,
  input  logic [2:0] store_vc,
  input  logic store_eop,
  input  logic [PORT_BITS-1:0] store_route,
  input  logic [SLOT_BITS-1:0] store_data,

  // Grant from the allocator, popped at the coming edge
  input  logic grant_valid,
  input  logic [2:0] grant_vc,

  // Heads for the allocator
  output logic [NUM_VCS-1:0] head_valid,
  output logic [NUM_VCS-1:0][PORT_BITS-1:0] head_route,
  output logic [NUM_VCS-1:0] head_eop,

  // RD register
  output logic [SLOT_BITS-1:0] read_data
);

  localparam int HALF_BITS = SLOT_BITS / 2;
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

  // A link names the next slot of a list together with that slot's route and
  // end-of-packet bits, so one lookup yields everything a new head needs.
  typedef struct packed {
    logic [PTR_BITS-1:0] slot;
    logic [PORT_BITS-1:0] route;
    logic eop;
  } link_t;

  link_t link [BUFFER_DEPTH];
  link_t head [NUM_VCS];
  link_t successor [NUM_VCS];
  logic [PTR_BITS-1:0] tail [NUM_VCS];
  logic [NUM_VCS-1:0] head_valid_q;
  logic [NUM_VCS-1:0] successor_valid;

  // Write command beside the macros
  logic write_valid;
  logic [PTR_BITS-1:0] write_slot;
  logic [2:0] write_vc;
  logic [SLOT_BITS-1:0] write_data;
  link_t write_link;

  // Read command beside the macros
  logic read_valid;
  logic [PTR_BITS-1:0] read_slot;

  // Free slots: a stack linked through the link array, then the slots never used
  logic [PTR_BITS-1:0] stack_top;
  logic [COUNT_BITS-1:0] stack_count;
  logic [COUNT_BITS-1:0] fresh;

  // Successor lookup of the VC popped at the last edge
  logic lookup_pending;
  logic [2:0] lookup_vc;

  // Take a free slot at RC
  logic recycle;
  logic stack_nonempty;
  logic [PTR_BITS-1:0] store_slot;
  logic push;
  logic [PTR_BITS-1:0] stack_next;

  assign recycle = read_valid;
  assign stack_nonempty = stack_count != '0;
  assign stack_next = link[stack_top[INDEX_BITS-1:0]].slot;

  // Hand the slot freed at the last grant straight to a new arrival, else push it
  always_comb begin
    if (recycle) begin
      store_slot = read_slot;
    end else if (stack_nonempty) begin
      store_slot = stack_top;
    end else begin
      store_slot = PTR_BITS'(fresh);
    end
  end

  assign push = recycle && !store_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stack_count <= '0;
      fresh <= '0;
    end else if (push) begin
      stack_count <= stack_count + 1'b1;
    end else if (store_valid && !recycle) begin
      if (stack_nonempty) begin
        stack_count <= stack_count - 1'b1;
      end else begin
        fresh <= fresh + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stack_top <= read_slot;
    end else if (store_valid && !recycle && stack_nonempty) begin
      stack_top <= stack_next;
    end
  end

  // Register the write command
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= store_slot;
    write_vc <= store_vc;
    write_link <= '{slot: store_slot, route: store_route, eop: store_eop};
    write_data <= store_data;
  end

  // Look up the successor's successor
  logic [PTR_BITS-1:0] lookup_head;
  logic lookup_more;
  link_t lookup_link;

  assign lookup_head = head[lookup_vc].slot;
  assign lookup_more = lookup_head != tail[lookup_vc];
  assign lookup_link = link[lookup_head[INDEX_BITS-1:0]];

  // Update the lists
  logic [NUM_VCS-1:0] append;
  logic [NUM_VCS-1:0] pop;
  logic [NUM_VCS-1:0] pending;
  logic [NUM_VCS-1:0] next_valid;
  link_t next_link [NUM_VCS];
  logic [NUM_VCS-1:0] list_clk;
  logic [NUM_VCS-1:0] tail_clk;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      append[v] = write_valid && write_vc == 3'(v);
      pop[v] = grant_valid && grant_vc == 3'(v);
      pending[v] = lookup_pending && lookup_vc == 3'(v);
      next_valid[v] = pending[v] ? head_valid_q[v] && lookup_more : successor_valid[v];
      next_link[v] = pending[v] ? lookup_link : successor[v];
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    link_t head_vc;
    link_t successor_vc;
    logic head_valid_vc;
    logic successor_valid_vc;
    logic [PTR_BITS-1:0] tail_vc;

    rtr_clock_gate u_list_gate (
      .clk(clk),
      .enable(reset || append[v] || pop[v] || pending[v]),
      .test_enable(scan_en),
      .gated_clk(list_clk[v])
    );

    rtr_clock_gate u_tail_gate (
      .clk(clk),
      .enable(reset || append[v]),
      .test_enable(scan_en),
      .gated_clk(tail_clk[v])
    );

    // Move the successor up at a pop, and leave the new successor to the lookup
    always_ff @(posedge list_clk[v]) begin
      if (reset) begin
        head_valid_vc <= 1'b0;
        successor_valid_vc <= 1'b0;
      end else if (pop[v]) begin
        head_valid_vc <= next_valid[v] || append[v];
      end else if (append[v] && !head_valid_q[v]) begin
        head_valid_vc <= 1'b1;
        successor_valid_vc <= 1'b0;
      end else if (append[v] && !next_valid[v]) begin
        successor_valid_vc <= 1'b1;
      end else begin
        successor_valid_vc <= next_valid[v];
      end
    end

    always_ff @(posedge list_clk[v]) begin
      if (pop[v]) begin
        head_vc <= next_valid[v] ? next_link[v] : write_link;
      end else if (append[v] && !head_valid_q[v]) begin
        head_vc <= write_link;
      end else if (append[v] && !next_valid[v]) begin
        successor_vc <= write_link;
      end else begin
        successor_vc <= next_link[v];
      end
    end

    always_ff @(posedge tail_clk[v]) begin
      tail_vc <= write_slot;
    end

    assign head[v] = head_vc;
    assign successor[v] = successor_vc;
    assign head_valid_q[v] = head_valid_vc;
    assign successor_valid[v] = successor_valid_vc;
    assign tail[v] = tail_vc;
    assign head_route[v] = head_vc.route;
    assign head_eop[v] = head_vc.eop;
  end

  assign head_valid = head_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_vc <= grant_vc;
  end

  // Write the links: an append behind the tail, or a push onto the free stack
  logic append_link;
  logic [PTR_BITS-1:0] append_slot;
  logic [BUFFER_DEPTH-1:0] link_clk;

  assign append_link = write_valid && head_valid_q[write_vc];
  assign append_slot = tail[write_vc];

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_link
    logic append_hit;
    logic push_hit;
    link_t link_entry;

    assign append_hit = append_link && append_slot == PTR_BITS'(e);
    assign push_hit = push && read_slot == PTR_BITS'(e);

    rtr_clock_gate u_link_gate (
      .clk(clk),
      .enable(reset || append_hit || push_hit),
      .test_enable(scan_en),
      .gated_clk(link_clk[e])
    );

    always_ff @(posedge link_clk[e]) begin
      if (push_hit) begin
        link_entry <= '{slot: stack_top, route: write_link.route, eop: write_link.eop};
      end else begin
        link_entry <= write_link;
      end
    end

    assign link[e] = link_entry;

    link_writes_apart: assert property (@(posedge clk) disable iff (reset) !(append_hit && push_hit));
  end

  // Register the old head as the read address at the grant edge
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= head[grant_vc].slot;
  end

  // Slot memory, bits 63:0 and 127:64
  logic [HALF_BITS-1:0] macro_low;
  logic [HALF_BITS-1:0] macro_high;

  rtr_sram_2p u_sram_low (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_slot),
    .write_data(write_data[HALF_BITS-1:0]),
    .read_enable(read_valid),
    .read_address(read_slot),
    .read_data(macro_low)
  );

  rtr_sram_2p u_sram_high (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_slot),
    .write_data(write_data[SLOT_BITS-1:HALF_BITS]),
    .read_enable(read_valid),
    .read_address(read_slot),
    .read_data(macro_high)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    read_data <= {macro_high, macro_low};
  end

  // Check the list and free-slot protocol
  grant_has_head: assert property (@(posedge clk) disable iff (reset) grant_valid |-> head_valid_q[grant_vc]);

  free_slot_exists: assert property (@(posedge clk) disable iff (reset)
    store_valid && !recycle && !stack_nonempty |-> fresh < COUNT_BITS'(BUFFER_DEPTH));

  depth_fits_macro: assert property (@(posedge clk) BUFFER_DEPTH <= MACRO_DEPTH);

  slots_within_depth: assert property (@(posedge clk) disable iff (reset)
    stack_count <= fresh && fresh <= COUNT_BITS'(BUFFER_DEPTH));

endmodule
