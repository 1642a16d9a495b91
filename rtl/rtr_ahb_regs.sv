// AHB-Lite configuration registers

module rtr_ahb_regs
  import rtr_pkg::*;
#(
  parameter int BUFFER_DEPTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Only htrans[1] and hwdata[7:0] carry meaning here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Configuration
  output logic [63:0][2:0] route_table,
  output logic [7:0][7:0] weight,
  output logic [7:0][7:0] age_limit,
  output logic [7:0][6:0] vc_reserve,
  output logic [3:0][6:0] class_reserve,
  output logic signed [2:0] threshold,

  // Status
  input  logic [4:0][7:0] occupancy,
  input  logic [4:0][7:0] starve_event,
  input  logic [4:0] discard_event
);

  // Reserve limit
  localparam int RESERVE_LIMIT = BUFFER_DEPTH - 8;
  localparam logic [RESERVE_BITS-1:0] VC_RESERVE_START = vc_reserve_reset(BUFFER_DEPTH);
  localparam int RESERVE_RESET_SUM = NUM_VCS * int'(VC_RESERVE_START) + NUM_CLASSES * int'(CLASS_RESERVE_RESET);

  // The room register holds RESERVE_LIMIT minus the sum of all reserves. It is negative only while
  // the reset values exceed the limit, and one reserve (at most 127) is added to it before the check.
  localparam int ROOM_SPAN = (RESERVE_LIMIT > RESERVE_RESET_SUM - RESERVE_LIMIT ? RESERVE_LIMIT : RESERVE_RESET_SUM - RESERVE_LIMIT) + 128;
  localparam int ROOM_BITS = $clog2(ROOM_SPAN) + 1;
  localparam logic signed [ROOM_BITS-1:0] ROOM_RESET = ROOM_BITS'(RESERVE_LIMIT - RESERVE_RESET_SUM);

  // Register groups at 0x100 and up, by haddr[7:5]
  localparam logic [2:0] GROUP_WEIGHT = 3'd0;
  localparam logic [2:0] GROUP_AGE_LIMIT = 3'd1;
  localparam logic [2:0] GROUP_VC_RESERVE = 3'd2;
  localparam logic [2:0] GROUP_CLASS_RESERVE = 3'd3;
  localparam logic [2:0] GROUP_OCCUPANCY = 3'd4;
  localparam logic [2:0] GROUP_STARVED = 3'd5;
  localparam logic [2:0] GROUP_DISCARDED = 3'd6;
  localparam logic [2:0] GROUP_INFO = 3'd7;

  // From revision 2, CONTROL at 0x1E4 (group 7, index 1) holds ROUTE_LOCK in bit 0
  localparam bit HAS_CONTROL = rtr_revision_pkg::REVISION >= 2;

  logic taken;
  logic pending;
  logic pending_write;
  logic [6:0] pending_address;
  logic pending_format_error;
  logic ready;
  logic error_response;

  logic route_hit;
  logic [2:0] group;
  logic [2:0] index;
  logic weight_hit;
  logic age_limit_hit;
  logic vc_reserve_hit;
  logic class_reserve_hit;
  logic threshold_hit;
  logic occupancy_hit;
  logic starved_hit;
  logic discarded_hit;
  logic info_hit;
  logic control_hit;
  logic route_lock;
  logic route_locked_write;
  logic mapped;
  logic static_error;
  logic finish;
  logic write_allowed;

  logic signed [ROOM_BITS-1:0] room;
  logic signed [ROOM_BITS-1:0] room_addressed;
  logic signed [ROOM_BITS-1:0] room_held;
  logic room_update;
  logic [6:0] selected_reserve;
  logic reserve_overflow;
  logic threshold_illegal;
  logic data_error;
  logic access_error;
  logic reserve_write;
  logic threshold_write;

  logic [4:0][15:0] starved;
  logic [4:0][15:0] discarded;
  logic [15:0] group_value;
  logic [15:0] read_value;
  logic [15:0] read_data;

  // Take an address phase
  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Capture the address phase while no access waits, with only the format check in front
  always_ff @(posedge clk) begin
    if (!pending) begin
      pending_write <= ahb_hwrite;
      pending_address <= ahb_haddr[8:2];
      pending_format_error <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:9] != 3'b000);
    end
  end

  // Decode the waiting access
  assign route_hit = ~pending_address[6];
  assign group = pending_address[5:3];
  assign index = pending_address[2:0];
  assign weight_hit = pending_address[6] & (group == GROUP_WEIGHT);
  assign age_limit_hit = pending_address[6] & (group == GROUP_AGE_LIMIT);
  assign vc_reserve_hit = pending_address[6] & (group == GROUP_VC_RESERVE);
  assign class_reserve_hit = pending_address[6] & (group == GROUP_CLASS_RESERVE) & ~index[2];
  assign threshold_hit = pending_address[6] & (group == GROUP_CLASS_RESERVE) & (index == 3'd4);
  assign occupancy_hit = pending_address[6] & (group == GROUP_OCCUPANCY) & (index <= 3'd4);
  assign starved_hit = pending_address[6] & (group == GROUP_STARVED) & (index <= 3'd4);
  assign discarded_hit = pending_address[6] & (group == GROUP_DISCARDED) & (index <= 3'd4);
  assign info_hit = pending_address[6] & (group == GROUP_INFO) & (index == 3'd0);
  assign control_hit = HAS_CONTROL & pending_address[6] & (group == GROUP_INFO) & (index == 3'd1);
  assign mapped = route_hit | weight_hit | age_limit_hit | vc_reserve_hit | class_reserve_hit | threshold_hit | occupancy_hit | starved_hit | discarded_hit | info_hit | control_hit;
  // A ROUTE write while the table is locked gets ERROR and is not applied
  assign route_locked_write = pending_write & route_hit & route_lock;
  assign static_error = pending_format_error | ~mapped | (pending_write & (occupancy_hit | info_hit)) | route_locked_write;

  // Decide the access once the registers are out of reset
  assign finish = pending & ~reset;
  assign write_allowed = finish & pending_write & ~static_error;

  // Add the addressed reserve back to the room before the write data arrives, so that only
  // one compare lies between ahb_hwdata and the response and write enable registers.
  assign selected_reserve = class_reserve_hit ? class_reserve[index[1:0]] : vc_reserve[index];
  assign room_addressed = room + ROOM_BITS'(selected_reserve);
  assign reserve_overflow = room_addressed < $signed(ROOM_BITS'(ahb_hwdata[6:0]));
  assign threshold_illegal = ahb_hwdata[2:0] == 3'b100;

  // Check the write data
  assign data_error = pending_write & (((vc_reserve_hit | class_reserve_hit) & reserve_overflow) | (threshold_hit & threshold_illegal));
  assign access_error = static_error | data_error;
  assign reserve_write = write_allowed & (vc_reserve_hit | class_reserve_hit) & ~reserve_overflow;
  assign threshold_write = write_allowed & threshold_hit & ~threshold_illegal;

  // Sequence the response. An access stays in its wait state while the internal reset is still
  // asserted, so that one taken in the first cycle after rst_n rises is held and not lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ready <= 1'b1;
      error_response <= 1'b0;
    end else if (pending) begin
      pending <= reset;
      ready <= ~reset & ~access_error;
      error_response <= ~reset & access_error;
    end else if (error_response & ~ready) begin
      ready <= 1'b1;
    end else begin
      pending <= taken;
      ready <= ~taken;
      error_response <= 1'b0;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = error_response;

  // Route table
  always_ff @(posedge clk) begin
    for (int d = 0; d < ROUTE_ENTRIES; d++) begin
      if (reset) begin
        route_table[d] <= ROUTE_RESET;
      end else if (write_allowed & route_hit & (pending_address[5:0] == 6'(d))) begin
        route_table[d] <= ahb_hwdata[2:0];
      end
    end
  end

  // Route-table lock: set by a CONTROL write with bit 0 set, cleared only by reset. The
  // decode above reads it while the next access waits, so the access after the CONTROL
  // write already sees it.
  if (HAS_CONTROL) begin : g_control
    always_ff @(posedge clk) begin
      if (reset) begin
        route_lock <= 1'b0;
      end else if (write_allowed & control_hit & ahb_hwdata[0]) begin
        route_lock <= 1'b1;
      end
    end
  end else begin : g_no_control
    assign route_lock = 1'b0;
  end

  // Per-VC weights and age limits
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (reset) begin
        weight[v] <= WEIGHT_RESET;
        age_limit[v] <= AGE_LIMIT_RESET;
      end else begin
        if (write_allowed & weight_hit & (index == 3'(v))) begin
          weight[v] <= ahb_hwdata[7:0];
        end
        if (write_allowed & age_limit_hit & (index == 3'(v))) begin
          age_limit[v] <= ahb_hwdata[7:0];
        end
      end
    end
  end

  // Update the room in the cycle after a reserve write, from the new value, to keep
  // ahb_hwdata off this path. The address is still held then, and the next wait state comes later.
  always_ff @(posedge clk) begin
    room_held <= room_addressed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room_update <= 1'b0;
      room <= ROOM_RESET;
    end else begin
      room_update <= reserve_write;
      if (room_update) begin
        room <= room_held - ROOM_BITS'(selected_reserve);
      end
    end
  end

  // Reserves
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (reset) begin
        vc_reserve[v] <= VC_RESERVE_START;
      end else if (reserve_write & vc_reserve_hit & (index == 3'(v))) begin
        vc_reserve[v] <= ahb_hwdata[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (reset) begin
        class_reserve[c] <= CLASS_RESERVE_RESET;
      end else if (reserve_write & class_reserve_hit & (index[1:0] == 2'(c))) begin
        class_reserve[c] <= ahb_hwdata[6:0];
      end
    end
  end

  // Threshold
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold <= ahb_hwdata[2:0];
    end
  end

  // Event counters, saturating, cleared by any write
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_counter
    logic [3:0] starve_count;
    logic [16:0] starved_sum;
    logic [16:0] discarded_sum;
    logic starved_clear;
    logic discarded_clear;

    // Count the heads that passed their limit this cycle
    always_comb begin
      starve_count = 4'd0;
      for (int v = 0; v < NUM_VCS; v++) begin
        starve_count = starve_count + 4'(starve_event[p][v]);
      end
    end

    assign starved_sum = {1'b0, starved[p]} + 17'(starve_count);
    assign discarded_sum = {1'b0, discarded[p]} + 17'(discard_event[p]);
    assign starved_clear = write_allowed & starved_hit & (index == 3'(p));
    assign discarded_clear = write_allowed & discarded_hit & (index == 3'(p));

    // Clear ahead of the increment of the same cycle
    always_ff @(posedge clk) begin
      if (reset | starved_clear) begin
        starved[p] <= 16'd0;
      end else if (starved_sum[16]) begin
        starved[p] <= 16'hffff;
      end else begin
        starved[p] <= starved_sum[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset | discarded_clear) begin
        discarded[p] <= 16'd0;
      end else if (discarded_sum[16]) begin
        discarded[p] <= 16'hffff;
      end else begin
        discarded[p] <= discarded_sum[15:0];
      end
    end
  end

  // Select the read value
  always_comb begin
    case (group)
      GROUP_WEIGHT: group_value = 16'(weight[index]);
      GROUP_AGE_LIMIT: group_value = 16'(age_limit[index]);
      GROUP_VC_RESERVE: group_value = 16'(vc_reserve[index]);
      GROUP_CLASS_RESERVE: group_value = index[2] ? {13'd0, threshold} : 16'(class_reserve[index[1:0]]);
      GROUP_OCCUPANCY: group_value = index[2] ? 16'(occupancy[4]) : 16'(occupancy[index[1:0]]);
      GROUP_STARVED: group_value = index[2] ? starved[4] : starved[index[1:0]];
      GROUP_DISCARDED: group_value = index[2] ? discarded[4] : discarded[index[1:0]];
      GROUP_INFO: group_value = (HAS_CONTROL & index[0]) ? {15'd0, route_lock} : {8'(rtr_revision_pkg::REVISION), 8'(BUFFER_DEPTH)};
      default: group_value = 16'd0;
    endcase
  end

  assign read_value = route_hit ? 16'(route_table[pending_address[5:0]]) : group_value;

  // Register the read data in the wait state
  always_ff @(posedge clk) begin
    if (pending) begin
      read_data <= read_value;
    end
  end

  assign ahb_hrdata = {16'd0, read_data};

  // Sum the reserves for the room check below
  function automatic int reserve_sum(input logic [7:0][6:0] vc_values, input logic [3:0][6:0] class_values);
    reserve_sum = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      reserve_sum = reserve_sum + int'(vc_values[v]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reserve_sum = reserve_sum + int'(class_values[c]);
    end
  endfunction

  // Check the handshake and the room register
  ready_bounded: assert property (@(posedge clk) disable iff (!rst_n) !ahb_hreadyout & !$past(ahb_hreadyout) & !$past(ahb_hreadyout, 2) |=> ahb_hreadyout);
  error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n) ahb_hresp & !ahb_hreadyout |=> ahb_hresp & ahb_hreadyout);
  error_starts_low: assert property (@(posedge clk) disable iff (!rst_n) $rose(ahb_hresp) |-> !ahb_hreadyout);
  hready_follows: assert property (@(posedge clk) disable iff (!rst_n) !ahb_hreadyout |-> !ahb_hready);
  room_matches: assert property (@(posedge clk) disable iff (!rst_n || reset) !room_update |-> int'(room) == RESERVE_LIMIT - reserve_sum(vc_reserve, class_reserve));
  room_ready: assert property (@(posedge clk) disable iff (!rst_n || reset) room_update |-> !pending);

endmodule
