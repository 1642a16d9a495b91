// Credit admission of one input

module rtr_admission
  import rtr_pkg::*;
#(
  parameter int BUFFER_DEPTH = 128
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Configuration
  input  logic [NUM_VCS-1:0][RESERVE_BITS-1:0] vc_reserve,
  input  logic [NUM_CLASSES-1:0][RESERVE_BITS-1:0] class_reserve,
  input  logic signed [2:0] threshold,

  // Slot at RC
  input  logic arrival_valid,
  input  logic [2:0] arrival_vc,
  input  logic arrival_routed,

  // Pop at the SA grant
  input  logic departure_valid,
  input  logic [2:0] departure_vc,

  // Credit pins and status
  output logic [NUM_VCS-1:0] credit,
  output logic [COUNT_BITS-1:0] occupancy
);

  localparam int SURPLUS_BITS = 9;
  localparam int MARGIN_BITS = 12;
  localparam int SCALED_BITS = 11;
  localparam int INIT_BITS = $clog2(CREDIT_INIT_DELAY);

  typedef logic signed [SURPLUS_BITS-1:0] surplus_t;
  typedef logic signed [MARGIN_BITS-1:0] margin_t;

  // Each VC keeps held - reserve rather than held, so that the short flag and
  // the use beyond the reserve come straight from a register in the loop.
  surplus_t surplus [NUM_VCS];
  logic [COUNT_BITS-1:0] owed [NUM_VCS];
  logic [RESERVE_BITS-1:0] reserve_applied [NUM_VCS];
  logic [COUNT_BITS-1:0] free_slots;
  logic [INIT_BITS-1:0] init_count;

  // Configuration as applied to the counts
  logic [RESERVE_BITS-1:0] class_applied [NUM_CLASSES];
  margin_t pool_size;
  logic signed [2:0] shift;

  logic [NUM_VCS-1:0] vc_clk;
  logic init_done;
  logic send_enable;

  // Scale a pool use by 2^-k so that it compares with the free count unshifted
  function automatic logic [SCALED_BITS-1:0] scale_use(
    input logic [RESERVE_BITS-1:0] amount,
    input logic signed [2:0] k
  );
    case (k)
      3'sd1: scale_use = SCALED_BITS'(amount[RESERVE_BITS-1:1]);
      3'sd2: scale_use = SCALED_BITS'(amount[RESERVE_BITS-1:2]);
      3'sd3: scale_use = SCALED_BITS'(amount[RESERVE_BITS-1:3]);
      -3'sd1: scale_use = SCALED_BITS'({amount, 1'b1});
      -3'sd2: scale_use = SCALED_BITS'({amount, 2'b11});
      -3'sd3: scale_use = SCALED_BITS'({amount, 3'b111});
      -3'sd4: scale_use = SCALED_BITS'({amount, 4'b1111});
      default: scale_use = SCALED_BITS'(amount);
    endcase
  endfunction

  // Per-VC terms
  logic [NUM_VCS-1:0] short;
  logic [RESERVE_BITS-1:0] pool_use [NUM_VCS];
  logic [RESERVE_BITS-1:0] pool_use_after [NUM_VCS];
  logic [NUM_VCS-1:0] within_reserve_after;
  logic any_short;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      short[v] = surplus[v] < 0;
      pool_use[v] = short[v] ? '0 : RESERVE_BITS'(surplus[v]);
      within_reserve_after[v] = surplus[v] <= 0;
      pool_use_after[v] = within_reserve_after[v] ? '0 : RESERVE_BITS'(surplus[v] - 1);
    end
  end

  assign any_short = |short;

  // Class use beyond the class reserve, and the pool margin
  margin_t class_excess [NUM_CLASSES];
  margin_t class_over [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] class_room;
  logic [NUM_CLASSES-1:0] class_room_after;
  margin_t pool_margin;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_excess[c] = margin_t'(pool_use[c]) + margin_t'(pool_use[c+NUM_CLASSES]) - margin_t'(class_applied[c]);
      class_room[c] = class_excess[c] < 0;
      class_room_after[c] = class_excess[c] <= 0;
      class_over[c] = class_room[c] ? '0 : class_excess[c];
    end
  end

  // A use below 2^k times the pool's free count is below the margin after scaling
  assign pool_margin = pool_size - class_over[0] - class_over[1] - class_over[2] - class_over[3];

  // Compare every VC with the pool, before and after a departure
  logic [NUM_VCS-1:0] below_share;
  logic [NUM_VCS-1:0] below_share_after;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      below_share[v] = margin_t'(scale_use(pool_use[v], shift)) < pool_margin;
      below_share_after[v] = margin_t'(scale_use(pool_use_after[v], shift)) < pool_margin;
    end
  end

  // Decide the arrival's earned credit
  logic [NUM_VCS-1:0] pool_ok;
  logic earn;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      pool_ok[v] = !any_short && free_slots != '0 && (class_room[v % NUM_CLASSES] || below_share[v]);
    end
  end

  assign earn = arrival_valid && pool_ok[arrival_vc];

  // Decide for every VC whether a departure keeps its credit
  logic [NUM_VCS-1:0] keep;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      keep[v] = within_reserve_after[v] || class_room_after[v % NUM_CLASSES] || (!any_short && below_share_after[v]);
    end
  end

  // Top up unmet reserves, all at once if the free slots allow
  logic [3:0] short_count;
  logic [NUM_VCS-1:0] lowest_short;
  logic top_all;
  logic top_one;
  logic [NUM_VCS-1:0] top_up;
  logic [3:0] top_count;

  always_comb begin
    short_count = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      short_count = short_count + 4'(short[v]);
    end
  end

  assign lowest_short = short & (~short + NUM_VCS'(1));
  assign top_all = init_done && COUNT_BITS'(short_count) <= free_slots;
  assign top_one = init_done && free_slots != '0;
  assign top_up = top_all ? short : (top_one ? lowest_short : '0);
  assign top_count = top_all ? short_count : 4'(top_one && any_short);

  // Apply the events of the cycle
  logic [NUM_VCS-1:0] arrival_hit;
  logic [NUM_VCS-1:0] departure_hit;
  logic [NUM_VCS-1:0] grow;
  logic [NUM_VCS-1:0] release_hit;
  logic [NUM_VCS-1:0] send;
  logic [NUM_VCS-1:0] vc_enable;
  logic release_slot;
  surplus_t surplus_base [NUM_VCS];
  surplus_t surplus_next [NUM_VCS];
  logic [COUNT_BITS-1:0] owed_base [NUM_VCS];
  logic [COUNT_BITS-1:0] owed_next [NUM_VCS];
  logic [COUNT_BITS-1:0] free_base;
  logic [COUNT_BITS-1:0] free_next;

  assign release_slot = departure_valid && !keep[departure_vc];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      arrival_hit[v] = arrival_valid && arrival_vc == 3'(v);
      departure_hit[v] = departure_valid && departure_vc == 3'(v);
      grow[v] = top_up[v] || (arrival_hit[v] && earn);
      release_hit[v] = departure_hit[v] && !keep[v];
      send[v] = send_enable && owed[v] != '0;

      // Move the surplus to the new reserve, then add the late events
      surplus_base[v] = surplus[v] + surplus_t'(reserve_applied[v]) - surplus_t'(vc_reserve[v]);
      case ({grow[v], release_hit[v]})
        2'b10: surplus_next[v] = surplus_base[v] + 1;
        2'b01: surplus_next[v] = surplus_base[v] - 1;
        default: surplus_next[v] = surplus_base[v];
      endcase

      // Owe the credits that fall due, send one
      owed_base[v] = owed[v] - COUNT_BITS'(send[v]) + COUNT_BITS'(arrival_hit[v] && !arrival_routed);
      case ({grow[v], departure_hit[v] && keep[v]})
        2'b11: owed_next[v] = owed_base[v] + COUNT_BITS'(2);
        2'b10, 2'b01: owed_next[v] = owed_base[v] + 1'b1;
        default: owed_next[v] = owed_base[v];
      endcase

      vc_enable[v] = reset || arrival_hit[v] || departure_hit[v] || send[v] || top_up[v]
                  || reserve_applied[v] != vc_reserve[v];
    end
  end

  assign free_base = free_slots - COUNT_BITS'(top_count);

  always_comb begin
    case ({earn, release_slot})
      2'b10: free_next = free_base - 1'b1;
      2'b01: free_next = free_base + 1'b1;
      default: free_next = free_base;
    endcase
  end

  // Update the VC counts
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    rtr_clock_gate u_vc_gate (
      .clk(clk),
      .enable(vc_enable[v]),
      .test_enable(scan_en),
      .gated_clk(vc_clk[v])
    );

    surplus_t surplus_vc;
    logic [COUNT_BITS-1:0] owed_vc;
    logic [RESERVE_BITS-1:0] reserve_vc;

    always_ff @(posedge vc_clk[v]) begin
      reserve_vc <= vc_reserve[v];
      if (reset) begin
        surplus_vc <= ~surplus_t'(vc_reserve[v]);
        owed_vc <= '0;
      end else begin
        surplus_vc <= surplus_next[v];
        owed_vc <= owed_next[v];
      end
    end

    assign surplus[v] = surplus_vc;
    assign owed[v] = owed_vc;
    assign reserve_applied[v] = reserve_vc;
  end

  // Update the shared counts
  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= COUNT_BITS'(BUFFER_DEPTH);
      occupancy <= '0;
      credit <= '0;
    end else begin
      free_slots <= free_next;
      occupancy <= occupancy + COUNT_BITS'(arrival_valid && arrival_routed) - COUNT_BITS'(departure_valid);
      credit <= send;
    end
  end

  // Hold credits back after reset
  assign init_done = init_count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= INIT_BITS'(CREDIT_INIT_DELAY - 1);
    end else if (!init_done) begin
      init_count <= init_count - 1'b1;
    end
  end

  // Send one cycle after the first top-up, so that a credit owed early (a
  // discard) leaves no sooner than the reserve credits
  always_ff @(posedge clk) begin
    if (reset) begin
      send_enable <= 1'b0;
    end else begin
      send_enable <= init_done;
    end
  end

  // Apply the class reserves, the pool size and the threshold
  logic [RESERVE_BITS+3:0] reserve_total;

  always_comb begin
    reserve_total = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      reserve_total = reserve_total + (RESERVE_BITS+4)'(vc_reserve[v]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reserve_total = reserve_total + (RESERVE_BITS+4)'(class_reserve[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_applied[c] <= class_reserve[c];
    end
    pool_size <= margin_t'(BUFFER_DEPTH - NUM_VCS) - margin_t'(reserve_total);
    shift <= threshold;
  end

  // Check that every credit is backed by a free slot
  margin_t held_total;
  logic [NUM_VCS-1:0] held_negative;

  always_comb begin
    held_total = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      held_total = held_total + margin_t'(surplus[v]) + margin_t'(reserve_applied[v]) + 1;
      held_negative[v] = margin_t'(surplus[v]) + margin_t'(reserve_applied[v]) + 1 < 0;
    end
  end

  held_within_depth: assert property (@(posedge clk) disable iff (reset)
    held_total <= margin_t'(BUFFER_DEPTH) && held_total + margin_t'(free_slots) == margin_t'(BUFFER_DEPTH));

  held_not_negative: assert property (@(posedge clk) disable iff (reset) held_negative == '0);

  occupancy_within_depth: assert property (@(posedge clk) disable iff (reset)
    occupancy <= COUNT_BITS'(BUFFER_DEPTH));

endmodule
