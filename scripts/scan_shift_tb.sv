// Scan shift testbench for the routed netlist

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fabric_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int flops;
  int seed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Find the one shift depth at which a chain returns what went in. Scan flops
  // have an inverting output, so a chain of odd length returns the inverse.
  function automatic int chain_depth(int chain, int longest, output int hits, output bit inverse);
    int depth = -1;
    hits = 0;
    inverse = 1'b0;
    for (int lag = 1; lag <= longest; lag++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit equal = 1'b1;
        for (int t = lag; t < cycles; t++) begin
          if (seen[t][chain] !== (sent[t - lag][chain] ^ flip[0])) begin
            equal = 1'b0;
            break;
          end
        end
        if (equal) begin
          hits++;
          if (depth < 0) begin
            depth = lag;
            inverse = flip[0];
          end
        end
      end
    end
    return depth;
  endfunction

  initial begin
    int total = 0;
    int failures = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2400;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("Scan shift: FAIL no +flops= given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    $display("Scan shift: %0d cycles through %0d chains, %0d scan flops expected", cycles, CHAINS, flops);

    // Shift random bits in on every chain, and read each output before the edge
    for (int t = 0; t < cycles; t++) begin
      sent[t] = CHAINS'($urandom());
      scan_in = sent[t];
      #5;
      seen[t] = scan_out;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      if (t % 500 == 0) $display("Scan shift: cycle %0d", t);
    end

    // Each chain must return its input at exactly one depth
    for (int chain = 0; chain < CHAINS; chain++) begin
      int hits;
      bit inverse;
      int depth = chain_depth(chain, cycles / 2, hits, inverse);
      if (depth < 0) begin
        $display("Scan shift: FAIL chain %0d returns no shifted copy of its input or of its inverse", chain);
        failures++;
      end else if (hits != 1) begin
        $display("Scan shift: FAIL chain %0d hits its input at %0d depths", chain, hits);
        failures++;
      end else if (inverse != depth[0]) begin
        $display("Scan shift: FAIL chain %0d of %0d flops returns the %s of its input", chain, depth,
                 inverse ? "inverse" : "copy");
        failures++;
      end else begin
        $display("Scan shift: chain %0d has %0d flops, output %s", chain, depth, inverse ? "inverted" : "true");
        total += depth;
      end
    end

    if (failures == 0 && total != flops) begin
      $display("Scan shift: FAIL the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures) begin
      $display("Scan shift: FAIL, %0d problems", failures);
      $fatal(1);
    end
    $display("Scan shift: PASS, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
