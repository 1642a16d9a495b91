// Fabric router reference model

`ifndef RTR_REF_MODEL_SV
`define RTR_REF_MODEL_SV

package rtr_ref_model_pkg;

  // Sizes and timing at the pins
  localparam int NUM_PORTS = 5;
  localparam int NUM_VCS = 8;
  localparam int NUM_CLASSES = 4;
  localparam int ROUTE_ENTRIES = 64;
  localparam int RESET_STAGES = 2;
  localparam int CREDIT_INIT_DELAY = 16;
  localparam int MIN_RESET_CYCLES = 21;
  localparam int ZERO_LOAD_LATENCY = 7;
  localparam int BUFFER_DEPTH = 112;
  localparam int FIRST_CREDIT_AFTER_RELEASE = RESET_STAGES + 1 + CREDIT_INIT_DELAY;
  localparam int FIRST_SLOT_AFTER_RELEASE = RESET_STAGES;

  // Design revision of the RTL under test, and the port whose U-turn it removes
  localparam int REVISION = int'(rtr_revision_pkg::REVISION);
  localparam int PORT_TW = 2;

  // Register map
  localparam logic [11:0] ADDR_ROUTE = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h120;
  localparam logic [11:0] ADDR_VC_RESERVE = 12'h140;
  localparam logic [11:0] ADDR_CLASS_RESERVE = 12'h160;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h170;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h180;
  localparam logic [11:0] ADDR_STARVED = 12'h1A0;
  localparam logic [11:0] ADDR_DISCARDED = 12'h1C0;
  localparam logic [11:0] ADDR_INFO = 12'h1E0;
  localparam logic [11:0] ADDR_CONTROL = 12'h1E4;

  // Reset values
  localparam int ROUTE_RESET = 7;
  localparam int WEIGHT_RESET = 1;
  localparam int AGE_LIMIT_RESET = 255;
  localparam int VC_RESERVE_RESET = 13;
  localparam int CLASS_RESERVE_RESET = 0;
  localparam int THRESHOLD_RESET = 0;

  typedef enum int {
    REG_NONE,
    REG_ROUTE,
    REG_WEIGHT,
    REG_AGE_LIMIT,
    REG_VC_RESERVE,
    REG_CLASS_RESERVE,
    REG_THRESHOLD,
    REG_OCCUPANCY,
    REG_STARVED,
    REG_DISCARDED,
    REG_INFO,
    REG_CONTROL
  } reg_kind_t;

  // Decode one byte address of the map; CONTROL exists from revision 2
  function automatic void decode_address(input logic [11:0] address, output reg_kind_t kind, output int index,
                                         input int revision = REVISION);
    int word;
    kind = REG_NONE;
    index = 0;
    word = int'(address) / 4;
    if (address < 12'h100) begin
      kind = REG_ROUTE;
      index = word;
    end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 32) begin
      kind = REG_WEIGHT;
      index = (int'(address) - int'(ADDR_WEIGHT)) / 4;
    end else if (address >= ADDR_AGE_LIMIT && address < ADDR_AGE_LIMIT + 32) begin
      kind = REG_AGE_LIMIT;
      index = (int'(address) - int'(ADDR_AGE_LIMIT)) / 4;
    end else if (address >= ADDR_VC_RESERVE && address < ADDR_VC_RESERVE + 32) begin
      kind = REG_VC_RESERVE;
      index = (int'(address) - int'(ADDR_VC_RESERVE)) / 4;
    end else if (address >= ADDR_CLASS_RESERVE && address < ADDR_CLASS_RESERVE + 16) begin
      kind = REG_CLASS_RESERVE;
      index = (int'(address) - int'(ADDR_CLASS_RESERVE)) / 4;
    end else if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 4) begin
      kind = REG_THRESHOLD;
    end else if (address >= ADDR_OCCUPANCY && address < ADDR_OCCUPANCY + 20) begin
      kind = REG_OCCUPANCY;
      index = (int'(address) - int'(ADDR_OCCUPANCY)) / 4;
    end else if (address >= ADDR_STARVED && address < ADDR_STARVED + 20) begin
      kind = REG_STARVED;
      index = (int'(address) - int'(ADDR_STARVED)) / 4;
    end else if (address >= ADDR_DISCARDED && address < ADDR_DISCARDED + 20) begin
      kind = REG_DISCARDED;
      index = (int'(address) - int'(ADDR_DISCARDED)) / 4;
    end else if (address >= ADDR_INFO && address < ADDR_INFO + 4) begin
      kind = REG_INFO;
    end else if (revision >= 2 && address >= ADDR_CONTROL && address < ADDR_CONTROL + 4) begin
      kind = REG_CONTROL;
    end
  endfunction

  // Register image, route table and AHB response rules
  class rtr_ref_model;
    int depth;
    int revision;
    int route [ROUTE_ENTRIES];
    int weight [NUM_VCS];
    int age_limit [NUM_VCS];
    int vc_reserve [NUM_VCS];
    int class_reserve [NUM_CLASSES];
    int threshold_bits;
    int discarded [NUM_PORTS];
    int starved [NUM_PORTS];
    bit route_lock;
    int writes_applied;

    function new(int depth_value = BUFFER_DEPTH);
      depth = depth_value;
      revision = REVISION;
      reset();
    endfunction

    function void reset();
      for (int d = 0; d < ROUTE_ENTRIES; d++) route[d] = ROUTE_RESET;
      for (int v = 0; v < NUM_VCS; v++) begin
        weight[v] = WEIGHT_RESET;
        age_limit[v] = AGE_LIMIT_RESET;
        vc_reserve[v] = VC_RESERVE_RESET;
      end
      for (int c = 0; c < NUM_CLASSES; c++) class_reserve[c] = CLASS_RESERVE_RESET;
      threshold_bits = THRESHOLD_RESET;
      for (int p = 0; p < NUM_PORTS; p++) begin
        discarded[p] = 0;
        starved[p] = 0;
      end
      route_lock = 0;
      writes_applied = 0;
    endfunction

    // Output port of a header that arrives on an input, or -1 when unrouted.
    // From revision 1 a tw header whose entry is tw is unrouted.
    function int route_of(int dest, int input_port);
      int entry = route[dest & 63];
      if (entry > 4) return -1;
      if (revision >= 1 && input_port == PORT_TW && entry == PORT_TW) return -1;
      return entry;
    endfunction

    function logic [31:0] info_value();
      return {16'h0, 8'(revision), 8'(depth)};
    endfunction

    function int threshold_k();
      if (threshold_bits >= 4) return threshold_bits - 8;
      return threshold_bits;
    endfunction

    function int reserve_of(int v);
      return vc_reserve[v] + 1;
    endfunction

    function int reserve_sum();
      int sum = 0;
      for (int v = 0; v < NUM_VCS; v++) sum += vc_reserve[v];
      for (int c = 0; c < NUM_CLASSES; c++) sum += class_reserve[c];
      return sum;
    endfunction

    // Errors known in the address phase
    function bit address_error(logic [11:0] address, bit write, logic [2:0] size);
      reg_kind_t kind;
      int index;
      decode_address(address, kind, index, revision);
      if (size != 3'b010) return 1;
      if (address[1:0] != 2'b00) return 1;
      if (kind == REG_NONE) return 1;
      if (write && (kind == REG_OCCUPANCY || kind == REG_INFO)) return 1;
      if (write && kind == REG_ROUTE && route_lock) return 1;
      return 0;
    endfunction

    // Errors that depend on the write data
    function bit data_error(logic [11:0] address, logic [31:0] data);
      reg_kind_t kind;
      int index;
      int sum;
      decode_address(address, kind, index, revision);
      sum = reserve_sum();
      if (kind == REG_VC_RESERVE) begin
        sum = sum - vc_reserve[index] + int'(data[6:0]);
        if (sum > depth - 8) return 1;
      end
      if (kind == REG_CLASS_RESERVE) begin
        sum = sum - class_reserve[index] + int'(data[6:0]);
        if (sum > depth - 8) return 1;
      end
      if (kind == REG_THRESHOLD && data[2:0] == 3'b100) return 1;
      return 0;
    endfunction

    function bit access_error(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
      if (address_error(address, write, size)) return 1;
      if (write && data_error(address, data)) return 1;
      return 0;
    endfunction

    // Apply a write that got OKAY
    function void write(logic [11:0] address, logic [31:0] data);
      reg_kind_t kind;
      int index;
      decode_address(address, kind, index, revision);
      writes_applied++;
      case (kind)
        REG_ROUTE: route[index] = int'(data[2:0]);
        REG_WEIGHT: weight[index] = int'(data[7:0]);
        REG_AGE_LIMIT: age_limit[index] = int'(data[7:0]);
        REG_VC_RESERVE: vc_reserve[index] = int'(data[6:0]);
        REG_CLASS_RESERVE: class_reserve[index] = int'(data[6:0]);
        REG_THRESHOLD: threshold_bits = int'(data[2:0]);
        REG_STARVED: starved[index] = 0;
        REG_DISCARDED: discarded[index] = 0;
        REG_CONTROL: if (data[0]) route_lock = 1;
        default: ;
      endcase
    endfunction

    // Read value of a register whose content the model knows exactly
    function bit read_known(logic [11:0] address, output logic [31:0] value);
      reg_kind_t kind;
      int index;
      decode_address(address, kind, index, revision);
      value = 32'h0;
      case (kind)
        REG_ROUTE: value = 32'(route[index]);
        REG_WEIGHT: value = 32'(weight[index]);
        REG_AGE_LIMIT: value = 32'(age_limit[index]);
        REG_VC_RESERVE: value = 32'(vc_reserve[index]);
        REG_CLASS_RESERVE: value = 32'(class_reserve[index]);
        REG_THRESHOLD: value = 32'(threshold_bits);
        REG_INFO: value = info_value();
        REG_CONTROL: value = 32'(route_lock);
        default: return 0;
      endcase
      return 1;
    endfunction

    // Count one discarded slot, saturating like the register
    function void count_discard(int port);
      if (discarded[port] < 65535) discarded[port]++;
    endfunction
  endclass

  // Admission state of one input, from the credit rules
  class rtr_admission_model;
    int depth;
    int reserve [NUM_VCS];
    int class_reserve [NUM_CLASSES];
    int k;
    int held [NUM_VCS];
    int earned [NUM_VCS];

    function new(int depth_value = BUFFER_DEPTH);
      depth = depth_value;
      for (int v = 0; v < NUM_VCS; v++) begin
        reserve[v] = VC_RESERVE_RESET + 1;
        held[v] = 0;
        earned[v] = 0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) class_reserve[c] = 0;
      k = 0;
    endfunction

    function void configure(rtr_ref_model model);
      depth = model.depth;
      for (int v = 0; v < NUM_VCS; v++) reserve[v] = model.reserve_of(v);
      for (int c = 0; c < NUM_CLASSES; c++) class_reserve[c] = model.class_reserve[c];
      k = model.threshold_k();
    endfunction

    function int held_sum();
      int sum = 0;
      for (int v = 0; v < NUM_VCS; v++) sum += held[v];
      return sum;
    endfunction

    function int phys_free();
      int free_slots = depth - held_sum();
      return (free_slots < 0) ? 0 : free_slots;
    endfunction

    function bit is_short(int v);
      return held[v] < reserve[v];
    endfunction

    function bit any_short();
      for (int v = 0; v < NUM_VCS; v++) if (is_short(v)) return 1;
      return 0;
    endfunction

    function int beyond(int v);
      return (held[v] > reserve[v]) ? held[v] - reserve[v] : 0;
    endfunction

    function int class_use(int c);
      return beyond(c) + beyond(c + 4);
    endfunction

    function int pool_size();
      int size = depth;
      for (int v = 0; v < NUM_VCS; v++) size -= reserve[v];
      for (int c = 0; c < NUM_CLASSES; c++) size -= class_reserve[c];
      return size;
    endfunction

    function int pool_free();
      int used = 0;
      int free_count;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (class_use(c) > class_reserve[c]) used += class_use(c) - class_reserve[c];
      end
      free_count = pool_size() - used;
      return (free_count < 0) ? 0 : free_count;
    endfunction

    function int threshold_of(int free_count);
      if (k >= 0) return free_count << k;
      return free_count >> (-k);
    endfunction

    function bit pool_ok(int v);
      int f;
      bit class_room;
      if (any_short()) return 0;
      if (phys_free() < 1) return 0;
      class_room = class_use(v % 4) < class_reserve[v % 4];
      f = pool_free();
      return class_room || (f >= 1 && beyond(v) < threshold_of(f));
    endfunction

    // One arrival on v; returns 1 when it earns a pool credit
    function bit arrival(int v);
      if (pool_ok(v)) begin
        held[v]++;
        earned[v]++;
        return 1;
      end
      return 0;
    endfunction

    // One departure on v; returns 1 when its credit goes back to v
    function bit departure(int v);
      bit returned;
      int f;
      f = pool_free();
      returned = (held[v] - 1 < reserve[v]) || (class_use(v % 4) - 1 < class_reserve[v % 4]) ||
                 (!any_short() && beyond(v) - 1 < threshold_of(f));
      if (!returned) held[v]--;
      return returned;
    endfunction

    // A VC that is not sending and still able to take a pool credit on an arrival
    function string fixed_point_error(bit [NUM_VCS-1:0] saturated);
      for (int v = 0; v < NUM_VCS; v++) begin
        if (saturated[v] && pool_ok(v)) begin
          return $sformatf("VC %0d holds %0d and could still earn a pool credit (F=%0d, T=%0d)", v, held[v],
                           pool_free(), threshold_of(pool_free()));
        end
      end
      return "";
    endfunction

    // Credit invariants on a set of holdings measured at the pins
    function string bound_error(int measured [NUM_VCS], int allowance);
      int sum = 0;
      for (int v = 0; v < NUM_VCS; v++) sum += measured[v];
      if (sum > depth + allowance) begin
        return $sformatf("slots plus credits out add up to %0d, over the depth %0d (allowance %0d)", sum, depth,
                         allowance);
      end
      return "";
    endfunction

    // After traffic drains every VC holds its reserve, unless every slot is already promised
    function string drained_error(int measured [NUM_VCS]);
      int sum = 0;
      for (int v = 0; v < NUM_VCS; v++) sum += measured[v];
      if (sum > depth) return $sformatf("credits after draining add up to %0d, over the depth %0d", sum, depth);
      for (int v = 0; v < NUM_VCS; v++) begin
        if (measured[v] < reserve[v] && sum < depth) begin
          return $sformatf("VC %0d holds %0d credits after draining, below its reserve %0d with %0d slots free", v,
                           measured[v], reserve[v], depth - sum);
        end
      end
      return "";
    endfunction
  endclass

endpackage

`endif
