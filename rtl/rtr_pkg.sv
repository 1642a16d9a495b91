// Router parameters and types

package rtr_pkg;

  // Sizes
  localparam int NUM_PORTS = 5;
  localparam int NUM_VCS = 8;
  localparam int NUM_CLASSES = 4;
  localparam int SLOT_BITS = 128;
  localparam int MACRO_DEPTH = 128;
  localparam int PTR_BITS = 7;
  localparam int DEST_BITS = 6;
  localparam int ROUTE_ENTRIES = 64;
  localparam int PORT_BITS = 3;

  // Port indices
  localparam int PORT_LL0 = 0;
  localparam int PORT_LL1 = 1;
  localparam int PORT_TW = 2;
  localparam int PORT_MC0 = 3;
  localparam int PORT_MC1 = 4;

  // Reset and credit timing in cycles of clk
  localparam int RESET_STAGES = 2;
  localparam int CREDIT_INIT_DELAY = 16;

  // Configuration widths
  localparam int WEIGHT_BITS = 8;
  localparam int AGE_BITS = 8;
  localparam int RESERVE_BITS = 7;
  localparam int COUNT_BITS = 8;
  localparam int STAT_BITS = 16;

  // Reset values of the configuration registers
  localparam logic [PORT_BITS-1:0] ROUTE_RESET = 3'd7;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_RESET = 8'd1;
  localparam logic [AGE_BITS-1:0] AGE_LIMIT_RESET = 8'd255;
  localparam logic [RESERVE_BITS-1:0] VC_RESERVE_RESET = 7'd13;

  // Scale the VC reserves down where the depth cannot hold them, so that
  // the reset values always pass the reserve check
  function automatic logic [RESERVE_BITS-1:0] vc_reserve_reset(input int depth);
    if (NUM_VCS * int'(VC_RESERVE_RESET) <= depth - NUM_VCS) begin
      return VC_RESERVE_RESET;
    end
    return RESERVE_BITS'((depth - NUM_VCS) / NUM_VCS);
  endfunction
  localparam logic [RESERVE_BITS-1:0] CLASS_RESERVE_RESET = 7'd0;
  localparam logic signed [2:0] THRESHOLD_RESET = 3'sd0;

endpackage
