// Scan clock select

module rtr_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Select is static in each mode, so a plain mux is glitch-free here
  assign clk_out = test_mode ? scan_clk : clk;

endmodule
