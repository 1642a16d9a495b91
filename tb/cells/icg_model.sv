// Clock gate cell model for local runs

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Open the latch while the clock is low; a nonblocking update keeps flip-flops on the rising edge from
  // seeing a value that the latch takes in the same time step
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
