// Internal reset pipeline

module rtr_reset_pipe
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [RESET_STAGES-1:0] stage;

  // Shift the asserted reset towards the core
  always_ff @(posedge clk) begin
    stage[0] <= !rst_n;
    for (int i = 1; i < RESET_STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset = stage[RESET_STAGES-1];

endmodule
