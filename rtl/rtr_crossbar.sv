// Slot crossbar, five by five

module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic [NUM_PORTS-1:0][SLOT_BITS-1:0] read_data,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select,
  output logic [NUM_PORTS-1:0][SLOT_BITS-1:0] slot
);

  // Merge the selected read data per output
  // The select is one-hot or zero and comes from a register, so this stays one AND-OR level
  // across the elbow.
  always_comb begin
    for (int out = 0; out < NUM_PORTS; out++) begin
      slot[out] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        slot[out] = slot[out] | ({SLOT_BITS{select[out][port]}} & read_data[port]);
      end
    end
  end

endmodule
