// Head ages and age order

module rtr_switch_age
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [NUM_VCS-1:0][AGE_BITS-1:0] age_limit,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] head_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] pop,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] past_limit,
  output logic [NUM_PORTS*NUM_VCS-1:0][NUM_PORTS*NUM_VCS-1:0] older,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] starve_event
);

  localparam int NUM_HEADS = NUM_PORTS * NUM_VCS;

  // Mark heads that are new at the coming edge
  // An empty VC counts as renewed in every cycle, so its next head starts as the youngest.
  logic [NUM_HEADS-1:0] renew;
  logic [NUM_HEADS-1:0] renewed;

  assign renew = {NUM_HEADS{reset}} | pop | ~head_valid;

  // Delay the order update by one cycle
  // The order is read only between past-limit heads, and a renewed head is never past its limit in
  // its first cycle, so the update can wait for a registered copy and stays off the grant path.
  always_ff @(posedge clk) begin
    renewed <= renew;
  end

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_head
    logic head_clk;
    logic [AGE_BITS-1:0] age;
    logic [AGE_BITS-1:0] age_step;
    logic late;
    logic counted;

    // Gate the age state of an idle VC
    rtr_clock_gate u_gate (
      .clk(clk),
      .enable(reset | head_valid[head / NUM_VCS][head % NUM_VCS] | (age != '0)),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    // Count cycles at the head, saturating
    assign age_step = (age == '1) ? age : age + 1'b1;

    // Register the limit compare one cycle ahead
    always_ff @(posedge head_clk) begin
      if (renew[head]) begin
        age <= '0;
        late <= 1'b0;
        counted <= 1'b0;
      end else begin
        age <= age_step;
        late <= age_step > age_limit[head % NUM_VCS];
        counted <= counted | late;
      end
    end

    assign past_limit[head / NUM_VCS][head % NUM_VCS] = late;
    assign starve_event[head / NUM_VCS][head % NUM_VCS] = late & ~counted;

    // Keep one order bit per pair of heads
    // Heads renewed at the same edge are ordered by index, the lower one counting as older.
    for (genvar other = 0; other < NUM_HEADS; other++) begin : g_pair
      if (head < other) begin : g_upper
        logic head_first;

        always_ff @(posedge clk) begin
          if (renewed[other]) begin
            head_first <= 1'b1;
          end else if (renewed[head]) begin
            head_first <= 1'b0;
          end
        end

        assign older[head][other] = head_first;
        assign older[other][head] = ~head_first;
      end else if (head == other) begin : g_diagonal
        assign older[head][other] = 1'b0;
      end
    end
  end

endmodule
