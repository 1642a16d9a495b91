// Fabric router testbench models

`ifndef RTR_TB_PKG_SV
`define RTR_TB_PKG_SV

`include "tb/rtr_ref_model.sv"

package rtr_tb_pkg;

  import rtr_ref_model_pkg::*;

  localparam int MAX_ENDPOINTS = 8;
  localparam int ERROR_LIMIT = 20;

  // Slots popped but not yet at the output pins: grant edge to TX register is three edges
  localparam int POPPED_IN_FLIGHT = 3;

  // Verdict and messages
  class rtr_log;
    static int errors = 0;
    static int cycle = 0;
    static string test_name = "";

    static function void info(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    static function void error(string message);
      errors++;
      $display("ERROR [%0d] %s: %s", cycle, test_name, message);
      if (errors >= ERROR_LIMIT) begin
        $display("[%0d] %s: stopped after %0d errors", cycle, test_name, errors);
        finish();
      end
    endfunction

    static function void check(bit condition, string message);
      if (!condition) error(message);
    endfunction

    static function void finish();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $fatal(1, "%0d errors", errors);
      end
      $finish;
    endfunction
  endclass

  // Seeded generator, the same in every simulator
  class rtr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next() >> 8;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    // Draw the halves in a fixed order; the order of calls inside one concatenation is not defined
    function logic [127:0] wide();
      logic [63:0] high;
      logic [63:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction
  endclass

  // One packet and its expected sink
  class rtr_packet;
    static int next_id = 1;
    int id;
    int source;
    int vc;
    int dest;
    int length;
    logic [127:0] slot [8];
    int sink;
    int sent_cycle [8];
    int not_before;
    int reply_to;
    int tag;

    function new(int source_value, int vc_value, int dest_value, int length_value, rtr_random rng);
      id = next_id++;
      source = source_value;
      vc = vc_value;
      dest = dest_value & 63;
      length = length_value;
      sink = -1;
      not_before = 0;
      reply_to = -1;
      tag = 0;
      for (int j = 0; j < 8; j++) begin
        slot[j] = rng.wide();
        sent_cycle[j] = -1;
        if (j == 0) begin
          slot[j][5:0] = 6'(dest);
          slot[j][8:6] = 3'(source);
          slot[j][11:9] = 3'(vc);
          slot[j][15:12] = 4'(length - 1);
        end else begin
          slot[j][3:0] = 4'(j);
          slot[j][6:4] = 3'(source);
          slot[j][9:7] = 3'(vc);
        end
        slot[j][47:16] = 32'(id);
      end
    endfunction

    function string describe();
      return $sformatf("packet %0d (source %0d, VC %0d, dest %0d, %0d slots)", id, source, vc, dest, length);
    endfunction
  endclass

  // Expected slots per source and VC, matched at the sinks
  class rtr_scoreboard;
    int num_sources;
    int num_sinks;
    rtr_packet expected_packet [MAX_ENDPOINTS][NUM_VCS][$];
    int expected_index [MAX_ENDPOINTS][NUM_VCS][$];
    int owner [MAX_ENDPOINTS][NUM_VCS];
    int delivered [MAX_ENDPOINTS];
    int delivered_vc [MAX_ENDPOINTS][NUM_VCS];
    int delivered_from [MAX_ENDPOINTS][NUM_VCS];
    int expected_count;
    int max_latency;
    int min_latency;
    int latency_samples;
    int pair_latency [MAX_ENDPOINTS][MAX_ENDPOINTS][NUM_VCS];
    int required_latency;
    bit log_enable;
    int log_sink [$];
    int log_source [$];
    int log_vc [$];
    int log_cycle [$];
    int log_packet [$];
    int log_latency [$];
    rtr_packet completed [$];
    bit keep_completed;

    function new(int sources, int sinks);
      num_sources = sources;
      num_sinks = sinks;
      required_latency = -1;
      log_enable = 0;
      keep_completed = 0;
      flush();
    endfunction

    function void flush();
      for (int s = 0; s < MAX_ENDPOINTS; s++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          expected_packet[s][v].delete();
          expected_index[s][v].delete();
          owner[s][v] = -1;
          delivered_vc[s][v] = 0;
          delivered_from[s][v] = 0;
        end
        delivered[s] = 0;
      end
      expected_count = 0;
      clear_latency();
      clear_log();
      completed.delete();
    endfunction

    function void clear_latency();
      max_latency = -1;
      min_latency = 1 << 30;
      latency_samples = 0;
      for (int s = 0; s < MAX_ENDPOINTS; s++)
        for (int d = 0; d < MAX_ENDPOINTS; d++)
          for (int v = 0; v < NUM_VCS; v++) pair_latency[s][d][v] = -1;
    endfunction

    function void clear_log();
      log_sink.delete();
      log_source.delete();
      log_vc.delete();
      log_cycle.delete();
      log_packet.delete();
      log_latency.delete();
    endfunction

    function void expect_slot(rtr_packet packet, int index);
      expected_packet[packet.source][packet.vc].push_back(packet);
      expected_index[packet.source][packet.vc].push_back(index);
      expected_count++;
    endfunction

    function int outstanding();
      return expected_count;
    endfunction

    // Describe where a slot that matched nothing was expected, if anywhere
    function string locate(logic [127:0] data);
      for (int s = 0; s < num_sources; s++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          for (int i = 0; i < expected_packet[s][v].size(); i++) begin
            if (expected_packet[s][v][i].slot[expected_index[s][v][i]] == data) begin
              return $sformatf("it is slot %0d of %s for sink %0d, position %0d in its queue",
                               expected_index[s][v][i], expected_packet[s][v][i].describe(),
                               expected_packet[s][v][i].sink, i);
            end
          end
        end
      end
      return "it matches no slot still expected";
    endfunction

    function void observe(int sink, int cycle, bit eop, int vc, logic [127:0] data);
      int source;
      rtr_packet packet;
      int index;
      int latency;
      source = owner[sink][vc];
      if (source < 0) begin
        for (int s = 0; s < num_sources; s++) begin
          if (expected_packet[s][vc].size() == 0) continue;
          if (expected_index[s][vc][0] != 0) continue;
          if (expected_packet[s][vc][0].sink != sink) continue;
          if (expected_packet[s][vc][0].slot[0] != data) continue;
          source = s;
          break;
        end
        if (source < 0) begin
          rtr_log::error($sformatf("sink %0d VC %0d: unexpected header %h; %s", sink, vc, data, locate(data)));
          return;
        end
      end else begin
        if (expected_packet[source][vc].size() == 0 ||
            expected_packet[source][vc][0].slot[expected_index[source][vc][0]] != data) begin
          rtr_log::error($sformatf("sink %0d VC %0d: slot %h is not the next slot of the packet from source %0d; %s",
                                   sink, vc, data, source, locate(data)));
          owner[sink][vc] = -1;
          return;
        end
      end
      packet = expected_packet[source][vc].pop_front();
      index = expected_index[source][vc].pop_front();
      expected_count--;
      if (eop != (index == packet.length - 1)) begin
        rtr_log::error($sformatf("sink %0d VC %0d: end-of-packet %0d on slot %0d of %s", sink, vc, eop, index,
                                 packet.describe()));
      end
      latency = cycle - packet.sent_cycle[index];
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      latency_samples++;
      if (latency > pair_latency[source][sink][vc]) pair_latency[source][sink][vc] = latency;
      if (required_latency >= 0 && latency != required_latency) begin
        rtr_log::error($sformatf("sink %0d VC %0d: slot %0d of %s took %0d cycles, expected exactly %0d", sink, vc,
                                 index, packet.describe(), latency, required_latency));
      end
      delivered[sink]++;
      delivered_vc[sink][vc]++;
      delivered_from[source][vc]++;
      owner[sink][vc] = eop ? -1 : source;
      if (log_enable) begin
        log_sink.push_back(sink);
        log_source.push_back(source);
        log_vc.push_back(vc);
        log_cycle.push_back(cycle);
        log_packet.push_back(packet.id);
        log_latency.push_back(latency);
      end
      if (eop && keep_completed) completed.push_back(packet);
    endfunction

    function void report_missing(int limit);
      int shown = 0;
      for (int s = 0; s < num_sources; s++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (expected_packet[s][v].size() > 0 && shown < limit) begin
            rtr_log::error($sformatf("source %0d VC %0d: %0d slots never arrived, first is slot %0d of %s for sink %0d",
                                     s, v, expected_packet[s][v].size(), expected_index[s][v][0],
                                     expected_packet[s][v][0].describe(), expected_packet[s][v][0].sink));
            shown++;
          end
        end
      end
    endfunction
  endclass

  // Upstream neighbor: counts credits with the twin's delay, never sends without one
  class rtr_sender;
    int endpoint;
    int router_port;
    int credit_delay;
    int credit [NUM_VCS];
    int credits_seen [NUM_VCS];
    int slots_sent [NUM_VCS];
    int discards_sent [NUM_VCS];
    bit [NUM_VCS-1:0] credit_line [$];
    rtr_packet queue [NUM_VCS][$];
    int slot_index [NUM_VCS];
    int rr;
    int idle_permille;
    bit [NUM_VCS-1:0] vc_enable;
    bit enable;
    int last_slot_cycle;
    int last_credit_cycle;
    int first_credit_cycle;
    bit log_credits;
    int credit_cycles [NUM_VCS][$];
    int total_sent;
    int packets_sent;
    bit use_model_route;
    int endpoint_of_dest [ROUTE_ENTRIES];
    bit freeze [ROUTE_ENTRIES];
    rtr_random rng;
    rtr_scoreboard scoreboard;
    rtr_ref_model model;
    rtr_admission_model admission;
    bit track_admission;
    bit hold_idle;
    bit last_eop;
    logic [2:0] last_vc;
    logic [127:0] last_data;

    function new(int endpoint_value, int router_port_value, rtr_random rng_value, rtr_scoreboard scoreboard_value,
                 rtr_ref_model model_value);
      endpoint = endpoint_value;
      router_port = router_port_value;
      rng = rng_value;
      scoreboard = scoreboard_value;
      model = model_value;
      credit_delay = 6;
      use_model_route = 1;
      hold_idle = 1;
      admission = new();
      for (int d = 0; d < ROUTE_ENTRIES; d++) begin
        endpoint_of_dest[d] = -1;
        freeze[d] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int v = 0; v < NUM_VCS; v++) begin
        credit[v] = 0;
        credits_seen[v] = 0;
        slots_sent[v] = 0;
        discards_sent[v] = 0;
        queue[v].delete();
        slot_index[v] = 0;
        credit_cycles[v].delete();
      end
      log_credits = 0;
      credit_line.delete();
      rr = 0;
      idle_permille = 0;
      vc_enable = '1;
      enable = 1;
      last_slot_cycle = -1;
      last_credit_cycle = -1;
      first_credit_cycle = -1;
      total_sent = 0;
      packets_sent = 0;
      track_admission = 0;
      last_eop = 0;
      last_vc = 3'd0;
      last_data = '0;
    endfunction

    function void push(rtr_packet packet);
      queue[packet.vc].push_back(packet);
    endfunction

    function int queued();
      int count = 0;
      for (int v = 0; v < NUM_VCS; v++) count += queue[v].size();
      return count;
    endfunction

    function bit idle();
      return queued() == 0;
    endfunction

    // Credits held by the sender now, including those still in its delay line
    function int out_credits(int v);
      return credits_seen[v] - slots_sent[v];
    endfunction

    function void observe_credit(int cycle, bit [NUM_VCS-1:0] bits);
      bit [NUM_VCS-1:0] usable;
      if (bits != 0) begin
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
        last_credit_cycle = cycle;
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (bits[v]) begin
          credits_seen[v]++;
          if (log_credits) credit_cycles[v].push_back(cycle);
          if (track_admission && credits_seen[v] > admission.held[v]) begin
            rtr_log::error($sformatf("input %0d VC %0d: credit %0d received, the credit rules allow %0d",
                                     router_port, v, credits_seen[v], admission.held[v]));
          end
        end
      end
      credit_line.push_back(bits);
      while (credit_line.size() >= credit_delay) begin
        usable = credit_line.pop_front();
        for (int v = 0; v < NUM_VCS; v++) if (usable[v]) credit[v]++;
      end
    endfunction

    function void drive(int cycle, output bit valid, output bit eop, output logic [2:0] vc_out,
                        output logic [127:0] data);
      rtr_packet packet;
      int v;
      int index;

      // Keep the last slot's fields on the pins while idle, as a sender that only drops valid does
      valid = 0;
      eop = hold_idle ? last_eop : 1'b0;
      vc_out = hold_idle ? last_vc : 3'd0;
      data = hold_idle ? last_data : '0;
      if (!enable) return;
      if (idle_permille > 0 && rng.chance(idle_permille)) return;
      for (int i = 0; i < NUM_VCS; i++) begin
        v = (rr + i) % NUM_VCS;
        if (!vc_enable[v] || queue[v].size() == 0 || credit[v] <= 0) continue;
        packet = queue[v][0];
        index = slot_index[v];
        if (index == 0) begin
          if (packet.not_before > cycle) continue;
          if (freeze[packet.dest]) continue;
          packet.sink = use_model_route ? model.route_of(packet.dest, router_port) : endpoint_of_dest[packet.dest];
        end
        valid = 1;
        eop = (index == packet.length - 1);
        vc_out = 3'(v);
        data = packet.slot[index];
        packet.sent_cycle[index] = cycle;
        last_eop = eop;
        last_vc = vc_out;
        last_data = data;
        credit[v]--;
        slots_sent[v]++;
        total_sent++;
        last_slot_cycle = cycle;
        if (packet.sink >= 0) begin
          scoreboard.expect_slot(packet, index);
        end else begin
          discards_sent[v]++;
          model.count_discard(router_port);
        end
        if (track_admission) void'(admission.arrival(v));
        if (eop) begin
          packets_sent++;
          void'(queue[v].pop_front());
          slot_index[v] = 0;
        end else begin
          slot_index[v] = index + 1;
        end
        rr = (v + 1) % NUM_VCS;
        return;
      end
    endfunction
  endclass

  // Downstream neighbor: issues its reserve after reset and returns credits after a delay
  class rtr_receiver;
    int endpoint;
    int return_delay;
    int jitter;
    int initial_credits [NUM_VCS];
    int owed [NUM_VCS];
    bit [NUM_VCS-1:0] hold;
    int given [NUM_VCS];
    int received [NUM_VCS];
    int due_cycle [$];
    int due_vc [$];
    int init_cycle;
    bit init_done;
    bit active;
    bit forward;
    bit manual_return;
    int total_received;
    int packets_received;
    int last_slot_cycle;
    rtr_scoreboard scoreboard;
    rtr_random rng;

    function new(int endpoint_value, rtr_random rng_value, rtr_scoreboard scoreboard_value);
      endpoint = endpoint_value;
      rng = rng_value;
      scoreboard = scoreboard_value;
      return_delay = 5;
      jitter = 0;
      forward = 1;
      manual_return = 0;
      for (int v = 0; v < NUM_VCS; v++) initial_credits[v] = VC_RESERVE_RESET + 1;
      reset(0);
      active = 0;
    endfunction

    function void reset(int init_at);
      for (int v = 0; v < NUM_VCS; v++) begin
        owed[v] = 0;
        given[v] = 0;
        received[v] = 0;
      end
      due_cycle.delete();
      due_vc.delete();
      hold = '0;
      init_cycle = init_at;
      init_done = 0;
      active = 0;
      total_received = 0;
      packets_received = 0;
      last_slot_cycle = -1;
    endfunction

    // Return one credit now, for a neighbor that frees slots itself
    function void give(int vc);
      owed[vc]++;
    endfunction

    function int pending_returns();
      int count = due_cycle.size();
      for (int v = 0; v < NUM_VCS; v++) count += owed[v];
      return count;
    endfunction

    function void observe(int cycle, bit valid, bit eop, logic [2:0] vc, logic [127:0] data);
      int delay;
      if (!valid || !active) return;
      if (received[vc] + 1 > given[vc]) begin
        rtr_log::error($sformatf("output %0d VC %0d: slot sent without a credit (%0d received, %0d credits given)",
                                 endpoint, vc, received[vc] + 1, given[vc]));
      end
      received[vc]++;
      total_received++;
      if (eop) packets_received++;
      last_slot_cycle = cycle;
      if (forward) scoreboard.observe(endpoint, cycle, eop, int'(vc), data);
      if (manual_return) return;
      delay = return_delay + ((jitter > 0) ? rng.below(jitter + 1) : 0);
      due_cycle.push_back(cycle + delay);
      due_vc.push_back(int'(vc));
    endfunction

    function bit [NUM_VCS-1:0] drive(int cycle);
      bit [NUM_VCS-1:0] bits = '0;
      if (!init_done && cycle >= init_cycle) begin
        for (int v = 0; v < NUM_VCS; v++) owed[v] += initial_credits[v];
        init_done = 1;
      end
      for (int i = due_cycle.size() - 1; i >= 0; i--) begin
        if (due_cycle[i] <= cycle) begin
          owed[due_vc[i]]++;
          due_cycle.delete(i);
          due_vc.delete(i);
        end
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (owed[v] > 0 && !hold[v]) begin
          bits[v] = 1;
          owed[v]--;
          given[v]++;
        end
      end
      return bits;
    endfunction
  endclass

  // Media controller: answers each request with a response from a finite queue
  class rtr_media;
    int endpoint;
    rtr_receiver inbound;
    rtr_sender outbound;
    bit respond;
    int response_limit;
    int process_delay;
    int response_length;
    int request_slots [NUM_VCS];
    logic [127:0] request_header [NUM_VCS];
    int pending_vc [$];
    int pending_slots [$];
    logic [127:0] pending_header [$];
    int pending_ready [$];
    int requests_seen;
    int responses_made;
    rtr_random rng;

    function new(int endpoint_value, int router_port, rtr_random rng_value, rtr_scoreboard scoreboard,
                 rtr_ref_model model);
      endpoint = endpoint_value;
      rng = rng_value;
      inbound = new(endpoint_value, rng_value, scoreboard);
      outbound = new(endpoint_value, router_port, rng_value, scoreboard, model);
      outbound.use_model_route = 0;
      respond = 1;
      response_limit = 2;
      process_delay = 4;
      response_length = 4;
      reset(0);
    endfunction

    function void reset(int init_at);
      inbound.reset(init_at);
      inbound.manual_return = respond;
      outbound.reset();
      for (int v = 0; v < NUM_VCS; v++) request_slots[v] = 0;
      pending_vc.delete();
      pending_slots.delete();
      pending_header.delete();
      pending_ready.delete();
      requests_seen = 0;
      responses_made = 0;
    endfunction

    function int backlog();
      return pending_vc.size() + outbound.queued();
    endfunction

    function void observe(int cycle, bit valid, bit eop, logic [2:0] vc, logic [127:0] data);
      if (!valid || !inbound.active) return;
      inbound.observe(cycle, valid, eop, vc, data);
      if (!respond) return;
      if (vc >= 4) rtr_log::error($sformatf("media %0d: request on response VC %0d", endpoint, vc));
      if (request_slots[vc] == 0) request_header[vc] = data;
      request_slots[vc]++;
      if (eop) begin
        pending_vc.push_back(int'(vc));
        pending_slots.push_back(request_slots[vc]);
        pending_header.push_back(request_header[vc]);
        pending_ready.push_back(cycle + process_delay);
        request_slots[vc] = 0;
        requests_seen++;
      end
    endfunction

    // Take one request per cycle while the response queue has room, and free its slots
    function void step(int cycle);
      rtr_packet response;
      int vc;
      int slots;
      logic [127:0] header;
      if (!respond || pending_vc.size() == 0) return;
      if (pending_ready[0] > cycle || outbound.queued() >= response_limit) return;
      vc = pending_vc.pop_front();
      slots = pending_slots.pop_front();
      header = pending_header.pop_front();
      void'(pending_ready.pop_front());
      for (int i = 0; i < slots; i++) inbound.give(vc);
      response = new(endpoint, (vc % 4) + 4, int'(header[55:48]), response_length, rng);
      response.slot[0][63:56] = header[63:56];
      response.reply_to = int'(header[55:48]);
      outbound.push(response);
      responses_made++;
    endfunction
  endclass

  // One AHB-Lite transfer
  class rtr_ahb_op;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    bit done;
    bit error;
    logic [31:0] rdata;
    int address_cycle;
    int end_cycle;
    int idle_before;
    bit presented;

    function new(logic [11:0] address_value, bit write_value, logic [31:0] wdata_value,
                 logic [2:0] size_value = 3'b010);
      address = address_value;
      write = write_value;
      wdata = wdata_value;
      size = size_value;
      done = 0;
      error = 0;
      rdata = '0;
      address_cycle = -1;
      end_cycle = -1;
      idle_before = 0;
      presented = 0;
    endfunction
  endclass

  // AHB-Lite master; presents the next transfer during wait states, as pipelined masters do
  class rtr_ahb_master;
    rtr_ahb_op pending [$];
    rtr_ahb_op data_op;
    bit data_active;
    int hold_until;
    int idle_permille;
    rtr_random rng;
    bit hsel;
    logic [11:0] haddr;
    logic [1:0] htrans;
    bit hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    int completed;

    function new(rtr_random rng_value);
      rng = rng_value;
      idle_permille = 0;
      completed = 0;
      reset(0);
    endfunction

    function void reset(int hold_value);
      pending.delete();
      data_active = 0;
      data_op = null;
      hold_until = hold_value;
      hsel = 0;
      haddr = '0;
      htrans = 2'b00;
      hwrite = 0;
      hsize = 3'b010;
      hwdata = '0;
    endfunction

    function bit busy();
      return data_active || pending.size() > 0;
    endfunction

    function void push(rtr_ahb_op op);
      pending.push_back(op);
    endfunction

    // Drive idle cycles in every legal form
    function void drive_idle();
      int style = rng.below(4);
      hsel = (style != 0);
      htrans = (style == 3) ? 2'b01 : 2'b00;
      haddr = 12'(rng.below(4096));
      hwrite = rng.chance(500);
      hsize = 3'(rng.below(8));
    endfunction

    function void step(int cycle, bit hreadyout, bit hresp, logic [31:0] hrdata);
      rtr_ahb_op next;
      hwdata = 32'(rng.next());
      if (data_active) begin
        if (data_op.write) hwdata = data_op.wdata;
        if (hreadyout) begin
          data_op.done = 1;
          data_op.error = hresp;
          data_op.rdata = hrdata;
          data_op.end_cycle = cycle;
          data_active = 0;
          completed++;
        end
      end
      if (pending.size() == 0 || cycle < hold_until) begin
        drive_idle();
        return;
      end
      next = pending[0];
      if (!next.presented) begin
        if (next.idle_before > 0) begin
          next.idle_before--;
          drive_idle();
          return;
        end
        if (idle_permille > 0 && rng.chance(idle_permille)) begin
          drive_idle();
          return;
        end
      end
      next.presented = 1;
      hsel = 1;
      htrans = 2'b10;
      haddr = next.address;
      hwrite = next.write;
      hsize = next.size;
      if (hreadyout && !data_active) begin
        void'(pending.pop_front());
        next.address_cycle = cycle;
        data_op = next;
        data_active = 1;
      end
    endfunction
  endclass

  // AHB-Lite response checker against the specified wait states and the register model
  class rtr_ahb_checker;
    rtr_ref_model model;
    int reset_cycle0;
    int reset_length;
    bit reset_seen;
    bit pending;
    int taken_cycle;
    bit first_after_reset;
    bit expect_error;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    int transfers;
    int error_responses;
    int idle_checked;

    function new(rtr_ref_model model_value);
      model = model_value;
      reset_seen = 0;
      pending = 0;
      transfers = 0;
      error_responses = 0;
      idle_checked = 0;
    endfunction

    function void reset_assert(int cycle0, int length);
      reset_cycle0 = cycle0;
      reset_length = length;
      reset_seen = 1;
      pending = 0;
    endfunction

    function void step(int cycle, bit hsel, logic [11:0] haddr, logic [1:0] htrans, bit hwrite, logic [2:0] hsize,
                       logic [31:0] hwdata, bit hready, bit hreadyout, bit hresp, logic [31:0] hrdata);
      bit want_ready;
      bit want_resp;
      bit ends;
      int phase;
      int release_cycle;
      logic [31:0] value;
      if (!reset_seen) return;
      release_cycle = reset_cycle0 + reset_length;
      if (cycle <= reset_cycle0) return;

      // Expected response in this cycle
      want_ready = 1;
      want_resp = 0;
      ends = 0;
      if (pending && cycle > release_cycle) begin
        phase = cycle - taken_cycle - (first_after_reset ? 3 : 2);
        if (phase < 0) begin
          want_ready = 0;
        end else if (phase == 0 && !expect_error) begin
          ends = 1;
        end else if (phase == 0) begin
          want_ready = 0;
          want_resp = 1;
        end else begin
          want_resp = 1;
          ends = 1;
        end
      end

      // Write data and data-dependent errors in the first data-phase cycle
      if (pending && cycle == taken_cycle + 1) begin
        if (write) begin
          if (model.data_error(address, hwdata)) expect_error = 1;
          if (!expect_error) model.write(address, hwdata);
        end
      end

      if (hreadyout !== want_ready || hresp !== want_resp) begin
        rtr_log::error($sformatf("AHB: hreadyout %0d hresp %0d, expected %0d %0d (%s)", hreadyout, hresp,
                                 want_ready, want_resp,
                                 pending ? $sformatf("%s 0x%03h taken in cycle %0d", write ? "write" : "read",
                                                     address, taken_cycle) : "no transfer"));
        pending = 0;
      end else if (!pending) begin
        idle_checked++;
      end

      // Read data of a stable register
      if (pending && ends && hreadyout) begin
        if (!write && !expect_error && model.read_known(address, value)) begin
          if (hrdata !== value) begin
            rtr_log::error($sformatf("AHB: read of 0x%03h returned 0x%08h, expected 0x%08h", address, hrdata, value));
          end
        end
        if (expect_error) error_responses++;
        transfers++;
        pending = 0;
      end

      // Transfer taken in this cycle
      if (hsel && hready && htrans[1] && cycle >= release_cycle) begin
        if (pending) begin
          rtr_log::error($sformatf("AHB: transfer presented with hready 1 while the transfer of cycle %0d is open",
                                   taken_cycle));
        end
        pending = 1;
        taken_cycle = cycle;
        first_after_reset = (cycle == release_cycle);
        address = haddr;
        write = hwrite;
        size = hsize;
        expect_error = model.address_error(haddr, hwrite, hsize);
      end
    endfunction
  endclass

endpackage

`endif
