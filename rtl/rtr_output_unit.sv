// Output port state and transmit registers

module rtr_output_unit
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [NUM_VCS-1:0][WEIGHT_BITS-1:0] weight,
  input  logic [NUM_VCS-1:0][WEIGHT_BITS-1:0] weight_last,
  input  logic [NUM_VCS-1:0] tx_credit,
  input  logic [NUM_VCS-1:0] demand,
  input  logic [NUM_PORTS-1:0] grant_input,
  input  logic [NUM_VCS-1:0] grant_vc,
  input  logic grant_eop,
  input  logic [SLOT_BITS-1:0] slot,
  output logic [NUM_VCS-1:0] credit_ready,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0] vc_allowed,
  output logic [NUM_VCS-1:0] vc_favored,
  output logic [NUM_PORTS-1:0] select,
  output logic tx_valid,
  output logic tx_eop,
  output logic [2:0] tx_vc,
  output logic [SLOT_BITS-1:0] tx_data
);

  // Register the credit pins
  logic [NUM_VCS-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= tx_credit;
    end
  end

  // Count downstream credits per VC
  // A grant is applied to the count one cycle late from a registered copy, so no adder follows the
  // grant. The ready flag is exact in every cycle and is the only bit that the allocator reads.
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_credit
    logic credit_clk;
    logic [COUNT_BITS-1:0] count;
    logic taken;
    logic ready;
    logic ready_after_take;
    logic take_only;

    rtr_clock_gate u_gate (
      .clk(clk),
      .enable(reset | credit_return[vc] | taken),
      .test_enable(scan_en),
      .gated_clk(credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (reset) begin
        count <= '0;
      end else if (credit_return[vc] & ~taken) begin
        count <= count + 1'b1;
      end else if (taken & ~credit_return[vc]) begin
        count <= count - 1'b1;
      end
    end

    // Update the ready flag with this cycle's grant
    // The credits held are count - taken, so two or more are left when count exceeds taken + 1.
    assign ready_after_take = taken ? (count > COUNT_BITS'(2)) : (count > COUNT_BITS'(1));
    assign take_only = grant_vc[vc] & ~credit_return[vc];

    always_ff @(posedge clk) begin
      if (reset) begin
        taken <= 1'b0;
        ready <= 1'b0;
      end else begin
        taken <= grant_vc[vc];
        ready <= take_only ? ready_after_take : (credit_return[vc] | ready);
      end
    end

    assign credit_ready[vc] = ready;

    assert property (@(posedge clk) disable iff (reset) grant_vc[vc] |-> count != COUNT_BITS'(taken));
    assert property (@(posedge clk) disable iff (reset) ready == (count != COUNT_BITS'(taken)));
    assert property (@(posedge clk) disable iff (reset) credit_return[vc] & ~taken |-> count != '1);
  end

  // Hold output VC ownership from header to end of packet
  // All ones marks a free VC, a single bit the owning input.
  logic owner_clk;

  rtr_clock_gate u_owner_gate (
    .clk(clk),
    .enable(reset | (grant_vc != '0)),
    .test_enable(scan_en),
    .gated_clk(owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (reset) begin
        vc_allowed[vc] <= '1;
      end else if (grant_vc[vc]) begin
        vc_allowed[vc] <= grant_eop ? '1 : grant_input;
      end
    end
  end

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_owner_check
    assert property (@(posedge clk) disable iff (reset) vc_allowed[vc] == '1 || (vc_allowed[vc] & (vc_allowed[vc] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset) grant_vc[vc] |-> (grant_input & ~vc_allowed[vc]) == '0);
  end

  assert property (@(posedge clk) disable iff (reset) (grant_input & (grant_input - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset) (grant_vc & (grant_vc - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset) (grant_vc == '0) == (grant_input == '0));

  // Find the next demanding VC after the current one, the current one last
  logic [NUM_VCS-1:0] current;
  logic [WEIGHT_BITS-1:0] quantum;
  logic [WEIGHT_BITS-1:0] spent;
  logic live;
  logic serving;
  logic last_slot;
  logic [NUM_VCS-1:0] after_current;
  logic [NUM_VCS-1:0] later_demand;
  logic [NUM_VCS-1:0] first_later;
  logic [NUM_VCS-1:0] first_any;
  logic [NUM_VCS-1:0] next_vc;

  // Pick both candidates side by side to avoid a carry chain
  always_comb begin
    after_current = ~((current << 1) - 1'b1);
    later_demand = demand & after_current;
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      first_later[vc] = later_demand[vc] & ((later_demand & ((NUM_VCS'(1) << vc) - 1'b1)) == '0);
      first_any[vc] = demand[vc] & ((demand & ((NUM_VCS'(1) << vc) - 1'b1)) == '0);
    end
    next_vc = (later_demand != '0) ? first_later : first_any;
  end

  // Latch the quantum in the first cycle of a round
  // The weight is read for the VC that has just become current, which keeps the weight mux off the
  // demand path. It is read from last cycle's weights, which are those that the move to this VC
  // read for its single-slot test, so a write between the two cannot split the decision.
  logic [WEIGHT_BITS-1:0] current_weight;
  logic [WEIGHT_BITS-1:0] round_quantum;
  logic refilled;

  always_comb begin
    current_weight = '0;
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      current_weight = current_weight | ({WEIGHT_BITS{current[vc]}} & weight_last[vc]);
    end
  end

  assign round_quantum = refilled ? current_weight : quantum;

  // Detect the last slot of the round, a weight of 0 counting as 1
  assign last_slot = (round_quantum[WEIGHT_BITS-1:1] == '0) | (spent == round_quantum - 1'b1);

  // Find whether the next VC has a quantum of one slot
  logic [NUM_VCS-1:0] single_slot;
  logic next_single;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      single_slot[vc] = weight[vc][WEIGHT_BITS-1:1] == '0;
    end
    next_single = (next_vc & single_slot) != '0;
  end

  assign serving = live & ((current & demand) != '0);

  // Prepare the DWRR state for a charged and an uncharged cycle
  // The grant arrives late, so it only selects between two prepared states. A slot sent on the next
  // VC in the cycle that the state moves to it counts against the new quantum, and a quantum of one
  // slot is then used up at once.
  logic [NUM_VCS-1:0] charge_mask;
  logic charge;
  logic [NUM_VCS-1:0] current_charged;
  logic [NUM_VCS-1:0] current_idle;
  logic refill_charged;
  logic refill_idle;
  logic [WEIGHT_BITS-1:0] spent_charged;
  logic [WEIGHT_BITS-1:0] spent_idle;
  logic moving;

  assign charge_mask = serving ? current : next_vc;
  assign charge = (grant_vc & charge_mask) != '0;
  assign moving = ~serving & (demand != '0);

  always_comb begin
    if (serving & ~last_slot) begin
      current_charged = current;
      refill_charged = 1'b0;
      spent_charged = spent + 1'b1;
    end else begin
      current_charged = next_vc;
      refill_charged = 1'b1;
      spent_charged = serving ? '0 : WEIGHT_BITS'(1);
    end
    if (moving) begin
      current_idle = next_vc;
      refill_idle = 1'b1;
      spent_idle = '0;
    end else begin
      current_idle = current;
      refill_idle = 1'b0;
      spent_idle = spent;
    end
  end

  // Advance the DWRR state
  always_ff @(posedge clk) begin
    if (reset) begin
      current <= NUM_VCS'(1) << (NUM_VCS - 1);
      quantum <= '0;
      refilled <= 1'b0;
      spent <= '0;
      live <= 1'b0;
    end else begin
      current <= charge ? current_charged : current_idle;
      quantum <= round_quantum;
      refilled <= charge ? refill_charged : refill_idle;
      spent <= charge ? spent_charged : spent_idle;
      live <= (demand != '0) & ~(moving & charge & next_single);
    end
  end

  assign vc_favored = current & {NUM_VCS{live}};

  assert property (@(posedge clk) disable iff (reset) live |-> spent < round_quantum || spent == '0);
  assert property (@(posedge clk) disable iff (reset) (current & (current - 1'b1)) == '0 && current != '0);

  // Pipeline the grant to the read data stage
  // The select reaches the crossbar one-hot from a register, so the crossbar is a plain AND-OR.
  logic [NUM_PORTS-1:0] select_grant;
  logic [NUM_PORTS-1:0] select_read;
  logic [2:0] vc_grant;
  logic [2:0] vc_read;
  logic [2:0] vc_data;
  logic eop_grant;
  logic eop_read;
  logic eop_data;
  logic [2:0] grant_vc_index;

  always_comb begin
    grant_vc_index = '0;
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      grant_vc_index = grant_vc_index | ({3{grant_vc[vc]}} & 3'(vc));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_grant <= '0;
      select_read <= '0;
      select <= '0;
      tx_valid <= 1'b0;
    end else begin
      select_grant <= grant_input;
      select_read <= select_grant;
      select <= select_read;
      tx_valid <= select != '0;
    end
  end

  // Load the sideband every cycle, zero when no slot is granted
  // From revision 3 the internal reset clears these stages with the select pipeline. They still
  // hold the grants of the cycles before the reset, which would reach the pins with tx_valid at 0.
  localparam bit CLEAR_SIDEBAND = rtr_revision_pkg::REVISION >= 3;

  always_ff @(posedge clk) begin
    if (CLEAR_SIDEBAND & reset) begin
      vc_grant <= '0;
      vc_read <= '0;
      vc_data <= '0;
      eop_grant <= 1'b0;
      eop_read <= 1'b0;
      eop_data <= 1'b0;
      tx_vc <= '0;
      tx_eop <= 1'b0;
      tx_data <= '0;
    end else begin
      vc_grant <= grant_vc_index;
      vc_read <= vc_grant;
      vc_data <= vc_read;
      eop_grant <= grant_eop;
      eop_read <= eop_grant;
      eop_data <= eop_read;
      tx_vc <= vc_data;
      tx_eop <= eop_data;
      tx_data <= slot;
    end
  end

  assert property (@(posedge clk) disable iff (reset) ~tx_valid |-> ~tx_eop && tx_vc == '0 && tx_data == '0);

endmodule
