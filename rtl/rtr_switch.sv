// Switch side of the router

module rtr_switch
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [7:0][7:0] weight,
  input  logic [7:0][7:0] age_limit,
  input  logic [4:0][7:0] head_valid,
  input  logic [4:0][7:0][2:0] head_route,
  input  logic [4:0][7:0] head_eop,
  output logic [4:0] grant_valid,
  output logic [4:0][2:0] grant_vc,
  output logic [4:0][7:0] starve_event,
  input  logic [4:0][127:0] read_data,
  output logic [4:0] tx_valid,
  output logic [4:0] tx_eop,
  output logic [4:0][2:0] tx_vc,
  output logic [4:0][127:0] tx_data,
  input  logic [4:0][7:0] tx_credit
);

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] vc_allowed;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] vc_favored;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] demand;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_grant;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] output_grant_vc;
  logic [NUM_PORTS-1:0] output_grant_eop;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0] slot;

  rtr_switch_allocator u_allocator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .age_limit(age_limit),
    .head_valid(head_valid),
    .head_route(head_route),
    .head_eop(head_eop),
    .credit_ready(credit_ready),
    .vc_allowed(vc_allowed),
    .vc_favored(vc_favored),
    .demand(demand),
    .grant_valid(grant_valid),
    .grant_vc(grant_vc),
    .output_grant(output_grant),
    .output_grant_vc(output_grant_vc),
    .output_grant_eop(output_grant_eop),
    .starve_event(starve_event)
  );

  // Hold last cycle's weights for the outputs' refills
  // From revision 3 a refill reads the weights one cycle late, as the move before it read them.
  logic [NUM_VCS-1:0][WEIGHT_BITS-1:0] weight_last;

  if (rtr_revision_pkg::REVISION >= 3) begin : g_weight_last
    always_ff @(posedge clk) begin
      weight_last <= weight;
    end
  end else begin : g_weight_now
    assign weight_last = weight;
  end

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_output
    rtr_output_unit u_output (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .weight(weight),
      .weight_last(weight_last),
      .tx_credit(tx_credit[out]),
      .demand(demand[out]),
      .grant_input(output_grant[out]),
      .grant_vc(output_grant_vc[out]),
      .grant_eop(output_grant_eop[out]),
      .slot(slot[out]),
      .credit_ready(credit_ready[out]),
      .vc_allowed(vc_allowed[out]),
      .vc_favored(vc_favored[out]),
      .select(select[out]),
      .tx_valid(tx_valid[out]),
      .tx_eop(tx_eop[out]),
      .tx_vc(tx_vc[out]),
      .tx_data(tx_data[out])
    );
  end

  rtr_crossbar u_crossbar (
    .read_data(read_data),
    .select(select),
    .slot(slot)
  );

endmodule
