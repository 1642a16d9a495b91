// Input unit: receive and header decode

module rtr_input_unit
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Receive pins
  input  logic rx_valid,
  input  logic rx_eop,
  input  logic [2:0] rx_vc,
  input  logic [SLOT_BITS-1:0] rx_data,

  // Route table
  input  logic [ROUTE_ENTRIES-1:0][PORT_BITS-1:0] route_table,

  // Decoded slot in the RC stage
  output logic slot_valid,
  output logic [2:0] slot_vc,
  output logic slot_eop,
  output logic [PORT_BITS-1:0] slot_route,
  output logic slot_routed,
  output logic [SLOT_BITS-1:0] slot_data,

  // Statistics
  output logic discard_event
);

  logic receive_valid;
  logic receive_eop;
  logic [2:0] receive_vc;
  logic [SLOT_BITS-1:0] receive_data;
  logic [NUM_VCS-1:0] vc_clk;
  logic [NUM_VCS-1:0] in_packet;
  logic [NUM_VCS-1:0][PORT_BITS-1:0] packet_route;
  logic header;
  logic [PORT_BITS-1:0] table_route;
  logic twin_loop;

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_eop <= rx_eop;
    receive_vc <= rx_vc;
    receive_data <= rx_data;
  end

  // Look up the route of a header
  assign header = !in_packet[receive_vc];
  assign table_route = route_table[receive_data[DEST_BITS-1:0]];

  assign slot_valid = receive_valid;
  assign slot_vc = receive_vc;
  assign slot_eop = receive_eop;
  assign slot_route = header ? table_route : packet_route[receive_vc];
  // From revision 1, a packet that arrives on the twin port and is routed
  // back to it is unrouted, so that it cannot circulate between the twins
  assign twin_loop = rtr_revision_pkg::REVISION >= 1 && PORT == PORT_TW && slot_route == PORT_BITS'(PORT_TW);
  assign slot_routed = slot_route < PORT_BITS'(NUM_PORTS) && !twin_loop;
  assign slot_data = receive_data;

  // Track the packet on each VC
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    rtr_clock_gate u_vc_gate (
      .clk(clk),
      .enable(reset || (receive_valid && receive_vc == 3'(v))),
      .test_enable(scan_en),
      .gated_clk(vc_clk[v])
    );

    logic in_packet_vc;
    logic [PORT_BITS-1:0] packet_route_vc;

    always_ff @(posedge vc_clk[v]) begin
      if (reset) begin
        in_packet_vc <= 1'b0;
      end else begin
        in_packet_vc <= !receive_eop;
      end
    end

    // Keep the header's route for the body slots
    always_ff @(posedge vc_clk[v]) begin
      packet_route_vc <= slot_route;
    end

    assign in_packet[v] = in_packet_vc;
    assign packet_route[v] = packet_route_vc;
  end

  // Count discarded slots
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_event <= 1'b0;
    end else begin
      discard_event <= receive_valid && !slot_routed;
    end
  end

endmodule
