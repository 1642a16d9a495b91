// Fabric router testbench

`timescale 1ns / 1ps

`include "tb/rtr_tb_pkg.sv"

module fabric_router_tb;

  import rtr_ref_model_pkg::*;
  import rtr_tb_pkg::*;

  // Clock, reset and test pins
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Network pins by port index
  logic rx_valid [NUM_PORTS];
  logic rx_eop [NUM_PORTS];
  logic [2:0] rx_vc [NUM_PORTS];
  logic [127:0] rx_data [NUM_PORTS];
  logic [7:0] rx_credit [NUM_PORTS];
  logic tx_valid [NUM_PORTS];
  logic tx_eop [NUM_PORTS];
  logic [2:0] tx_vc [NUM_PORTS];
  logic [127:0] tx_data [NUM_PORTS];
  logic [7:0] tx_credit [NUM_PORTS];

  // AHB-Lite pins
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  fabric_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ll0_rx_valid(rx_valid[0]),
    .ll0_rx_eop(rx_eop[0]),
    .ll0_rx_vc(rx_vc[0]),
    .ll0_rx_data(rx_data[0]),
    .ll0_rx_credit(rx_credit[0]),
    .ll0_tx_valid(tx_valid[0]),
    .ll0_tx_eop(tx_eop[0]),
    .ll0_tx_vc(tx_vc[0]),
    .ll0_tx_data(tx_data[0]),
    .ll0_tx_credit(tx_credit[0]),
    .ll1_rx_valid(rx_valid[1]),
    .ll1_rx_eop(rx_eop[1]),
    .ll1_rx_vc(rx_vc[1]),
    .ll1_rx_data(rx_data[1]),
    .ll1_rx_credit(rx_credit[1]),
    .ll1_tx_valid(tx_valid[1]),
    .ll1_tx_eop(tx_eop[1]),
    .ll1_tx_vc(tx_vc[1]),
    .ll1_tx_data(tx_data[1]),
    .ll1_tx_credit(tx_credit[1]),
    .tw_rx_valid(rx_valid[2]),
    .tw_rx_eop(rx_eop[2]),
    .tw_rx_vc(rx_vc[2]),
    .tw_rx_data(rx_data[2]),
    .tw_rx_credit(rx_credit[2]),
    .tw_tx_valid(tx_valid[2]),
    .tw_tx_eop(tx_eop[2]),
    .tw_tx_vc(tx_vc[2]),
    .tw_tx_data(tx_data[2]),
    .tw_tx_credit(tx_credit[2]),
    .mc0_rx_valid(rx_valid[3]),
    .mc0_rx_eop(rx_eop[3]),
    .mc0_rx_vc(rx_vc[3]),
    .mc0_rx_data(rx_data[3]),
    .mc0_rx_credit(rx_credit[3]),
    .mc0_tx_valid(tx_valid[3]),
    .mc0_tx_eop(tx_eop[3]),
    .mc0_tx_vc(tx_vc[3]),
    .mc0_tx_data(tx_data[3]),
    .mc0_tx_credit(tx_credit[3]),
    .mc1_rx_valid(rx_valid[4]),
    .mc1_rx_eop(rx_eop[4]),
    .mc1_rx_vc(rx_vc[4]),
    .mc1_rx_data(rx_data[4]),
    .mc1_rx_credit(rx_credit[4]),
    .mc1_tx_valid(tx_valid[4]),
    .mc1_tx_eop(tx_eop[4]),
    .mc1_tx_vc(tx_vc[4]),
    .mc1_tx_data(tx_data[4]),
    .mc1_tx_credit(tx_credit[4]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  bit started = 0;
  int watchdog_cycles = 40000;
  rtr_random rng;
  rtr_ref_model model;
  rtr_scoreboard scoreboard;
  rtr_sender sender [NUM_PORTS];
  rtr_receiver receiver [NUM_PORTS];
  rtr_admission_model admission [NUM_PORTS];
  rtr_ahb_master ahb_master;
  rtr_ahb_checker ahb_checker;

  // Reset sequencing
  int reset_request = 0;
  bit reset_active = 0;
  bit reset_seen = 0;
  int reset_cycle0 = 0;
  int reset_length = 0;
  bit check_topup = 1;
  bit reset_garbage = 0;
  int first_slot_port = -1;
  int first_slot_vc = 0;
  bit [NUM_VCS-1:0] hold_after_reset [NUM_PORTS];

  // Autonomous packet streams, refilled each cycle
  bit stream_on [NUM_PORTS];
  bit [NUM_VCS-1:0] stream_vcs [NUM_PORTS];
  // Fixed lists, because Verilator mishandles module-level arrays of queues
  int stream_dests [NUM_PORTS][ROUTE_ENTRIES];
  int stream_dest_count [NUM_PORTS];
  int stream_len_min [NUM_PORTS];
  int stream_len_max [NUM_PORTS];
  int stream_depth = 3;

  // Credit bound checks per input
  bit bound_check = 1;

  // Transmit fields while tx_valid is 0, checked from the first reset on
  bit idle_fields_armed = 0;
  bit idle_fields_in_reset = REVISION >= 3;
  int idle_fields_breaks = 0;

  // Every slot at the tx pins, matched or not, while raw_log is set
  bit raw_log = 0;
  int raw_sink [$];
  logic [127:0] raw_data [$];

  // Heads of the age run in arrival order, and what they should add to STARVED
  int plan_input [NUM_PORTS * NUM_VCS];
  int plan_vc [NUM_PORTS * NUM_VCS];
  int plan_count = 0;
  rtr_packet plan_first [$];
  rtr_packet plan_later [$];
  int plan_per_vc [NUM_VCS];
  int starved_expected [NUM_PORTS];

  // Clock from the sign-off period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk) step();

  // Hold the design's assertions off until the first reset has reached every
  // register, because they judge state that is random before it
  initial begin
    $assertoff;
    repeat (RESET_STAGES + 2) @(posedge clk);
    $asserton;
  end

  // Per-cycle work: observe outputs of this cycle, then drive inputs of this cycle
  task automatic step();
    bit valid;
    bit eop;
    logic [2:0] vc;
    logic [127:0] data;
    if (!started) return;
    cycle++;
    rtr_log::cycle = cycle;
    if (cycle > watchdog_cycles) begin
      rtr_log::error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      rtr_log::finish();
    end

    control_reset();
    check_reset_pins();
    check_idle_fields();

    for (int p = 0; p < NUM_PORTS; p++) begin
      receiver[p].active = reset_seen && (cycle > reset_cycle0 + reset_length + 2);
      receiver[p].observe(cycle, tx_valid[p] === 1'b1, tx_eop[p], tx_vc[p], tx_data[p]);
      if (raw_log && tx_valid[p] === 1'b1) begin
        raw_sink.push_back(p);
        raw_data.push_back(tx_data[p]);
      end
      if (!reset_seen || cycle > reset_cycle0 + 2) sender[p].observe_credit(cycle, rx_credit[p]);
    end

    ahb_master.step(cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    ahb_hsel = ahb_master.hsel;
    ahb_haddr = ahb_master.haddr;
    ahb_htrans = ahb_master.htrans;
    ahb_hwrite = ahb_master.hwrite;
    ahb_hsize = ahb_master.hsize;
    ahb_hwdata = ahb_master.hwdata;
    ahb_hready = ahb_hreadyout;
    ahb_checker.step(cycle, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata);

    refill_streams();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset_seen && cycle < reset_cycle0 + reset_length + FIRST_SLOT_AFTER_RELEASE) begin
        drive_reset_slot(p);
      end else if (reset_seen && cycle == reset_cycle0 + reset_length + FIRST_SLOT_AFTER_RELEASE &&
                   p == first_slot_port) begin
        drive_first_slot(p);
      end else begin
        sender[p].drive(cycle, valid, eop, vc, data);
        rx_valid[p] = valid;
        rx_eop[p] = eop;
        rx_vc[p] = vc;
        rx_data[p] = data;
      end
      tx_credit[p] = receiver[p].drive(cycle);
    end

    if (bound_check) check_credit_bound();
  endtask

  // Assert and release rst_n as requested by the run
  task automatic control_reset();
    if (reset_request > 0 && !reset_active) begin
      reset_active = 1;
      reset_seen = 1;
      reset_cycle0 = cycle;
      reset_length = reset_request;
      reset_request = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        sender[p].reset();
        receiver[p].reset(cycle + reset_length + FIRST_CREDIT_AFTER_RELEASE);
        receiver[p].hold = hold_after_reset[p];
        stream_on[p] = 0;
      end
      scoreboard.flush();
      model.reset();
      ahb_master.reset(cycle + reset_length);
      ahb_checker.reset_assert(cycle, reset_length);
    end
    if (reset_active) begin
      if (cycle < reset_cycle0 + reset_length) begin
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
        reset_active = 0;
      end
    end
  endtask

  // Outputs from the cycle after rst_n is sampled low, per the reset table
  task automatic check_reset_pins();
    int release_cycle;
    if (!reset_seen) return;
    release_cycle = reset_cycle0 + reset_length;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cycle >= reset_cycle0 + RESET_STAGES + 1) begin
        if ($isunknown(tx_valid[p]) || $isunknown(rx_credit[p])) begin
          rtr_log::error($sformatf("port %0d: tx_valid %b rx_credit %b unknown after reset", p, tx_valid[p],
                                   rx_credit[p]));
        end
      end
      if (cycle >= reset_cycle0 + RESET_STAGES + 1 && cycle <= release_cycle + RESET_STAGES) begin
        if (tx_valid[p] !== 1'b0) rtr_log::error($sformatf("port %0d: tx_valid %b during reset", p, tx_valid[p]));
      end
      if (cycle >= reset_cycle0 + RESET_STAGES + 1 && cycle < release_cycle + FIRST_CREDIT_AFTER_RELEASE) begin
        if (rx_credit[p] !== 8'h00) begin
          rtr_log::error($sformatf("port %0d: rx_credit %b before the first credit cycle %0d", p, rx_credit[p],
                                   release_cycle + FIRST_CREDIT_AFTER_RELEASE));
        end
      end
      if (check_topup && cycle >= release_cycle + FIRST_CREDIT_AFTER_RELEASE &&
          cycle < release_cycle + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 1) begin
        if (rx_credit[p] !== 8'hFF) begin
          rtr_log::error($sformatf("port %0d: rx_credit %b in reserve issue cycle %0d, every VC should get one", p,
                                   rx_credit[p], cycle - release_cycle - FIRST_CREDIT_AFTER_RELEASE));
        end
      end
    end
    if (cycle > reset_cycle0 + RESET_STAGES && (cycle > release_cycle + RESET_STAGES)) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) rtr_log::error("AHB outputs unknown after reset");
    end
  endtask

  // Network ports: tx_eop, tx_vc and tx_data are 0 in every cycle in which tx_valid is 0
  // Before revision 3 the sideband stages have no reset and drain the last grants in cycles 3 to 6
  // after rst_n falls. Those four cycles are left out there unless a run sets idle_fields_in_reset,
  // so that the runs of earlier revisions keep passing.
  task automatic check_idle_fields();
    int since_reset;
    string ports;
    if (!reset_seen) return;
    since_reset = cycle - reset_cycle0;
    if (since_reset >= RESET_STAGES + 1) idle_fields_armed = 1;
    if (!idle_fields_armed) return;
    if (!idle_fields_in_reset && since_reset >= RESET_STAGES + 1 &&
        since_reset <= RESET_STAGES + 1 + POPPED_IN_FLIGHT) begin
      return;
    end
    ports = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (tx_valid[p] !== 1'b0) continue;
      if (tx_eop[p] !== 1'b0 || tx_vc[p] !== 3'd0 || tx_data[p] !== '0) begin
        ports = {ports, $sformatf(" port %0d (eop %b vc %0d data %h)", p, tx_eop[p], tx_vc[p], tx_data[p])};
        idle_fields_breaks++;
      end
    end
    if (ports == "") return;
    rtr_log::error($sformatf("tx fields not 0 while tx_valid is 0, cycle %0d after rst_n fell:%s", since_reset, ports));
  endtask

  // Slots at the rx pins while the router is in reset are ignored
  task automatic drive_reset_slot(int p);
    if (reset_garbage) begin
      rx_valid[p] = 1'b1;
      rx_eop[p] = rng.chance(300);
      rx_vc[p] = 3'(rng.below(8));
      rx_data[p] = rng.wide();
    end else begin
      rx_valid[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_vc[p] = 3'd0;
      rx_data[p] = '0;
    end
  endtask

  // One unrouted slot in the first cycle that the router accepts
  task automatic drive_first_slot(int p);
    logic [127:0] data = rng.wide();
    data[5:0] = 6'd63;
    rx_valid[p] = 1'b1;
    rx_eop[p] = 1'b1;
    rx_vc[p] = 3'(first_slot_vc);
    rx_data[p] = data;
    model.count_discard(p);
  endtask

  task automatic refill_streams();
    rtr_packet packet;
    int dest;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!stream_on[p] || stream_dest_count[p] == 0) continue;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!stream_vcs[p][v]) continue;
        while (sender[p].queue[v].size() < stream_depth) begin
          dest = stream_dests[p][rng.below(stream_dest_count[p])];
          packet = new(p, v, dest, rng.range(stream_len_min[p], stream_len_max[p]), rng);
          sender[p].push(packet);
        end
      end
    end
  endtask

  // Slots plus credits out, measured at the pins, never exceed the depth
  task automatic check_credit_bound();
    int measured [NUM_VCS];
    string message;
    if (!reset_seen || cycle < reset_cycle0 + reset_length + 3) return;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        measured[v] = sender[p].credits_seen[v] - sender[p].discards_sent[v] - scoreboard.delivered_from[p][v];
      end
      message = admission[p].bound_error(measured, POPPED_IN_FLIGHT);
      if (message != "") rtr_log::error($sformatf("input %0d: %s", p, message));
    end
  endtask

  // Waits, register access and traffic
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(posedge clk);
  endtask

  function automatic rtr_packet send(int source, int vc, int dest, int length, int not_before = 0);
    rtr_packet packet = new(source, vc, dest, length, rng);
    packet.not_before = not_before;
    sender[source].push(packet);
    return packet;
  endfunction

  function automatic void add_stream_dest(int source, int dest);
    stream_dests[source][stream_dest_count[source]] = dest;
    stream_dest_count[source]++;
  endfunction

  task automatic stream(int source, bit [NUM_VCS-1:0] vcs, int dest, int len_min, int len_max);
    stream_vcs[source] = vcs;
    stream_dest_count[source] = 0;
    add_stream_dest(source, dest);
    stream_len_min[source] = len_min;
    stream_len_max[source] = len_max;
    stream_on[source] = 1;
  endtask

  task automatic stop_streams();
    for (int p = 0; p < NUM_PORTS; p++) stream_on[p] = 0;
  endtask

  task automatic reg_access(rtr_ahb_op op);
    int start = cycle;
    ahb_master.push(op);
    while (!op.done) begin
      if (cycle - start > 400) begin
        rtr_log::error($sformatf("AHB access to 0x%03h never completed", op.address));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    rtr_ahb_op op = new(address, 1, data);
    reg_access(op);
    if (op.error != expect_error) begin
      rtr_log::error($sformatf("AHB write 0x%08h to 0x%03h: %s, expected %s", data, address,
                               op.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    rtr_ahb_op op = new(address, 0, 32'h0);
    reg_access(op);
    data = op.rdata;
    if (op.error != expect_error) begin
      rtr_log::error($sformatf("AHB read of 0x%03h: %s, expected %s", address, op.error ? "ERROR" : "OKAY",
                               expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      rtr_log::error($sformatf("%s (0x%03h) reads %0d, expected %0d", what, address, value, expected));
    end
  endtask

  task automatic set_route(int dest, int port);
    reg_write(ADDR_ROUTE + 12'(4 * dest), 32'(port));
  endtask

  task automatic set_reserve(int vc, int value, bit expect_error = 0);
    reg_write(ADDR_VC_RESERVE + 12'(4 * vc), 32'(value), expect_error);
  endtask

  task automatic set_threshold(int k);
    reg_write(ADDR_THRESHOLD, 32'(k) & 32'h7);
  endtask

  // Reset at the given length; with settle, wait for the reserves and check them
  task automatic reset_router(int length = MIN_RESET_CYCLES, bit settle = 1);
    logic [31:0] value;
    int release_cycle;
    reset_request = length;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
    release_cycle = reset_cycle0 + length;
    if (!settle) return;
    wait_until(release_cycle + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 1 + 8);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (sender[p].first_credit_cycle != release_cycle + FIRST_CREDIT_AFTER_RELEASE) begin
        rtr_log::error($sformatf("input %0d: first credit in cycle %0d after release, expected %0d", p,
                                 sender[p].first_credit_cycle - release_cycle, FIRST_CREDIT_AFTER_RELEASE));
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (sender[p].credits_seen[v] != VC_RESERVE_RESET + 1) begin
          rtr_log::error($sformatf("input %0d VC %0d: %0d credits issued after reset, expected %0d", p, v,
                                   sender[p].credits_seen[v], VC_RESERVE_RESET + 1));
        end
      end
    end
    read_info();
  endtask

  // Take the depth from INFO bits 7:0 once the revision in bits 15:8 matches the RTL's
  task automatic read_info();
    logic [31:0] value;
    reg_read(ADDR_INFO, value);
    if (value[31:16] != 0 || int'(value[15:8]) != REVISION) begin
      rtr_log::error($sformatf("INFO reads 0x%08h, expected revision %0d in bits 15:8 and 0 above", value, REVISION));
    end
    if (value[7:0] < 64 || value[7:0] > 128) begin
      rtr_log::error($sformatf("INFO bits 7:0 read %0d, outside 64 to 128", value[7:0]));
    end
    model.depth = int'(value[7:0]);
    for (int p = 0; p < NUM_PORTS; p++) admission[p].depth = model.depth;
  endtask

  function automatic bit network_busy();
    if (scoreboard.outstanding() > 0) return 1;
    for (int p = 0; p < NUM_PORTS; p++) if (!sender[p].idle()) return 1;
    return 0;
  endfunction

  // Wait until every slot has arrived and the credit sidebands are quiet
  task automatic wait_drain(int timeout, string what);
    int start = cycle;
    int quiet = 0;
    bit credit_quiet;
    while (quiet < 20) begin
      credit_quiet = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (sender[p].last_credit_cycle >= cycle - 12) credit_quiet = 0;
      end
      quiet = (!network_busy() && credit_quiet) ? quiet + 1 : 0;
      if (cycle - start > timeout) begin
        rtr_log::error($sformatf("%s: traffic did not drain within %0d cycles (%0d slots outstanding)", what,
                                 timeout, scoreboard.outstanding()));
        scoreboard.report_missing(6);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (!sender[p].idle()) begin
            rtr_log::info($sformatf("input %0d still has %0d packets queued", p, sender[p].queued()));
          end
        end
        return;
      end
      @(posedge clk);
    end
  endtask

  // After draining: every VC keeps its reserve, nothing is left in a buffer, counters agree
  task automatic check_quiescent(string what);
    int measured [NUM_VCS];
    string message;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) measured[v] = sender[p].out_credits(v);
      admission[p].configure(model);
      message = admission[p].drained_error(measured);
      if (message != "") rtr_log::error($sformatf("%s: input %0d: %s", what, p, message));
      reg_expect(ADDR_OCCUPANCY + 12'(4 * p), 32'h0, $sformatf("%s: OCCUPANCY[%0d]", what, p));
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 32'(model.discarded[p]), $sformatf("%s: DISCARDED[%0d]", what, p));
    end
  endtask

  // Deliveries at one sink between two cycles
  function automatic int count_log(int sink, int from, int to);
    int count = 0;
    for (int i = 0; i < scoreboard.log_cycle.size(); i++) begin
      if (scoreboard.log_sink[i] == sink && scoreboard.log_cycle[i] >= from && scoreboard.log_cycle[i] < to) count++;
    end
    return count;
  endfunction

  // Rate of one stream over a window after a warm-up
  task automatic measure_rate(int sink, int warm, int window, string what);
    int start;
    int count;
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    start = cycle;
    wait_until(start + warm + window + 2);
    count = count_log(sink, start + warm, start + warm + window);
    rtr_log::info($sformatf("%s: %0d slots in %0d cycles at output %0d (%0.3f per cycle)", what, count, window, sink,
                            real'(count) / real'(window)));
    if (count < window) rtr_log::error($sformatf("%s: %0d slots in %0d cycles, below one per cycle", what, count,
                                                 window));
    scoreboard.log_enable = 0;
  endtask

  // Zero-load latency over every input, output and VC, then the saturated permutation
  task automatic test_workload();
    int start;
    int window = 1000;
    int warm = 200;
    int counts [NUM_PORTS];
    int fewest;
    int worst;
    real slots_per_cycle;
    reset_router();
    for (int o = 0; o < NUM_PORTS; o++) set_route(o, o);

    rtr_log::info("zero-load latency over every input, output and VC");
    scoreboard.clear_latency();
    scoreboard.required_latency = ZERO_LOAD_LATENCY;
    start = cycle + 10;
    for (int shift = 0; shift < NUM_PORTS; shift++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int i = 0; i < NUM_PORTS; i++) void'(send(i, v, (i + shift) % NUM_PORTS, 1, start));
        start += 12;
      end
    end
    wait_drain(3000, "zero-load latency");
    scoreboard.required_latency = -1;
    worst = -1;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          // From revision 1 the tw U-turn is discarded, so that pair must stay empty
          if (model.route_of(o, i) < 0) begin
            if (scoreboard.pair_latency[i][o][v] >= 0) begin
              rtr_log::error($sformatf("input %0d reached output %0d on VC %0d, expected a discard", i, o, v));
            end
            continue;
          end
          if (scoreboard.pair_latency[i][o][v] < 0) begin
            rtr_log::error($sformatf("no latency sample from input %0d to output %0d on VC %0d", i, o, v));
          end
          if (scoreboard.pair_latency[i][o][v] > worst) worst = scoreboard.pair_latency[i][o][v];
        end
      end
    end
    rtr_log::info($sformatf("zero-load latency %0d to %0d cycles", scoreboard.min_latency, worst));

    rtr_log::info("saturated permutation, input i to output i+1");
    for (int i = 0; i < NUM_PORTS; i++) begin
      stream_vcs[i] = '1;
      stream_dest_count[i] = 0;
      add_stream_dest(i, (i + 1) % NUM_PORTS);
      stream_len_min[i] = 1;
      stream_len_max[i] = 8;
      stream_on[i] = 1;
    end
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    start = cycle;
    wait_until(start + warm + window + 2);
    stop_streams();
    fewest = window;
    for (int o = 0; o < NUM_PORTS; o++) begin
      counts[o] = count_log(o, start + warm, start + warm + window);
      rtr_log::info($sformatf("output %0d: %0d slots in %0d cycles", o, counts[o], window));
      if (counts[o] < fewest) fewest = counts[o];
    end
    scoreboard.log_enable = 0;
    wait_drain(4000, "saturated permutation");
    check_quiescent("workload");

    slots_per_cycle = real'(fewest) / real'(window);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE port_slots_per_cycle %0.4f", slots_per_cycle);
    if (worst > ZERO_LOAD_LATENCY) rtr_log::error($sformatf("zero-load latency %0d over the limit 7", worst));
    if (fewest < window) rtr_log::error($sformatf("saturated output carried %0.4f slots per cycle", slots_per_cycle));
  endtask

  // DR-5 and R2-2: one slot per cycle in the four cases of the credit round trip
  task automatic test_throughput();
    rtr_log::info("case 1: every VC of one input active");
    reset_router();
    set_route(3, 3);
    set_route(4, 4);
    stream(0, 8'hFF, 3, 1, 8);
    measure_rate(3, 80, 400, "every VC active");
    stop_streams();
    wait_drain(2000, "case 1");
    check_quiescent("case 1");

    rtr_log::info("case 2: one VC alone from reset");
    reset_router();
    set_route(3, 3);
    stream(0, 8'h08, 3, 1, 8);
    measure_rate(3, 60, 400, "VC 3 alone from reset");
    stop_streams();
    wait_drain(2000, "case 2");
    check_quiescent("case 2");

    rtr_log::info("case 3: one VC alone after every VC has held its full pool share");
    hold_after_reset[4] = 8'hFF;
    reset_router();
    hold_after_reset[4] = 8'h00;
    set_route(3, 3);
    set_route(4, 4);
    stream(0, 8'hFF, 4, 1, 1);
    wait_cycles(250);
    stop_streams();
    rtr_log::info($sformatf("pool shares held: %0d %0d %0d %0d %0d %0d %0d %0d", sender[0].credits_seen[0],
                            sender[0].credits_seen[1], sender[0].credits_seen[2], sender[0].credits_seen[3],
                            sender[0].credits_seen[4], sender[0].credits_seen[5], sender[0].credits_seen[6],
                            sender[0].credits_seen[7]));
    receiver[4].hold = 8'h00;
    wait_drain(2000, "case 3 fill");
    stream(0, 8'h40, 3, 1, 8);
    measure_rate(3, 60, 400, "VC 6 alone after every VC held its share");
    stop_streams();
    wait_drain(2000, "case 3");
    check_quiescent("case 3");

    rtr_log::info("case 4: VCs active one at a time, each going idle before the next");
    reset_router();
    set_route(3, 3);
    for (int v = 0; v < NUM_VCS; v++) begin
      stream(0, 8'(1 << v), 3, 1, 8);
      measure_rate(3, 60, 160, $sformatf("VC %0d after VCs 0 to %0d went idle", v, v - 1));
      stop_streams();
      wait_drain(2000, $sformatf("case 4 VC %0d", v));
    end
    check_quiescent("case 4");
  endtask

  // Runs of each VC at one output while both are backlogged
  task automatic check_dwrr(int vc_a, int weight_a, int vc_b, int weight_b, int sink, int window, string what);
    int first;
    int run_vc;
    int run_length;
    int count_a;
    int total;
    int bad_runs;
    int idle_gaps;
    string first_bad;
    string line;
    int want_a = (weight_a == 0) ? 1 : weight_a;
    int want_b = (weight_b == 0) ? 1 : weight_b;
    first = -1;
    for (int i = 40; i < scoreboard.log_vc.size(); i++) begin
      if (scoreboard.log_vc[i] == vc_a && i > 0 && scoreboard.log_vc[i - 1] == vc_b) begin
        first = i;
        break;
      end
    end
    if (first < 0 || first + window > scoreboard.log_vc.size()) begin
      rtr_log::error($sformatf("%s: too few slots logged (%0d)", what, scoreboard.log_vc.size()));
      return;
    end
    count_a = 0;
    total = 0;
    bad_runs = 0;
    idle_gaps = 0;
    run_vc = vc_a;
    run_length = 0;
    for (int i = first; i < first + window; i++) begin
      if (scoreboard.log_vc[i] != vc_a && scoreboard.log_vc[i] != vc_b) begin
        rtr_log::error($sformatf("%s: slot on VC %0d", what, scoreboard.log_vc[i]));
      end
      if (i > first && scoreboard.log_cycle[i] != scoreboard.log_cycle[i - 1] + 1) idle_gaps++;
      if (scoreboard.log_vc[i] == vc_a) count_a++;
      total++;
      if (scoreboard.log_vc[i] == run_vc) begin
        run_length++;
      end else begin
        if (run_length != ((run_vc == vc_a) ? want_a : want_b)) begin
          if (bad_runs == 0) first_bad = $sformatf("a run of %0d slots on VC %0d ending in cycle %0d, expected %0d",
                                                   run_length, run_vc, scoreboard.log_cycle[i - 1],
                                                   (run_vc == vc_a) ? want_a : want_b);
          bad_runs++;
        end
        run_vc = scoreboard.log_vc[i];
        run_length = 1;
      end
    end
    line = "";
    for (int i = first; i < first + 24; i++) line = {line, $sformatf(" %0d", scoreboard.log_vc[i])};
    rtr_log::info($sformatf("%s: VC %0d carried %0d of %0d slots (expected %0d), VCs in order:%s", what, vc_a, count_a,
                            total, total * want_a / (want_a + want_b), line));
    if (bad_runs > 0) rtr_log::error($sformatf("%s: %0d runs of the wrong length, first %s", what, bad_runs, first_bad));
    if (idle_gaps > 0) rtr_log::error($sformatf("%s: output idle %0d times while both VCs are backlogged", what,
                                                idle_gaps));
    if (count_a * (want_a + want_b) != total * want_a) begin
      rtr_log::error($sformatf("%s: VC %0d carried %0d of %0d slots, expected %0d", what, vc_a, count_a, total,
                               total * want_a / (want_a + want_b)));
    end
  endtask

  // Both VCs backlogged toward one output, destination sink routed to it, over rounds whole rounds
  task automatic dwrr_backlog(int source_a, int vc_a, int weight_a, int source_b, int vc_b, int weight_b, int length,
                              int sink, int rounds, string what);
    int window;
    int target;
    receiver[sink].hold = 8'(1 << vc_a) | 8'(1 << vc_b);
    if (source_a == source_b) begin
      stream(source_a, 8'(1 << vc_a) | 8'(1 << vc_b), sink, length, length);
    end else begin
      stream(source_a, 8'(1 << vc_a), sink, length, length);
      stream(source_b, 8'(1 << vc_b), sink, length, length);
    end
    wait_cycles(120);
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    receiver[sink].hold = 8'h00;
    window = rounds * (((weight_a == 0) ? 1 : weight_a) + ((weight_b == 0) ? 1 : weight_b));
    target = cycle + 40 + window + 100;
    wait_until(target);
    stop_streams();
    scoreboard.log_enable = 0;
    check_dwrr(vc_a, weight_a, vc_b, weight_b, sink, window, what);
    wait_drain(3000, what);
  endtask

  task automatic dwrr_case(int source_a, int vc_a, int weight_a, int source_b, int vc_b, int weight_b, int length,
                           string what);
    rtr_log::info(what);
    reg_write(ADDR_WEIGHT + 12'(4 * vc_a), 32'(weight_a));
    reg_write(ADDR_WEIGHT + 12'(4 * vc_b), 32'(weight_b));
    reg_expect(ADDR_WEIGHT + 12'(4 * vc_a), 32'(weight_a), "WEIGHT");
    reg_expect(ADDR_WEIGHT + 12'(4 * vc_b), 32'(weight_b), "WEIGHT");
    dwrr_backlog(source_a, vc_a, weight_a, source_b, vc_b, weight_b, length, 3, 100, what);
  endtask

  // Ties between inputs at one output VC under sustained contention, from reset
  // Each contending input must be served once per round, in index order and lowest first.
  task automatic input_round_robin(int sink, int vc);
    int contenders [$];
    int departures;
    int mismatches;
    string first_mismatch;
    string line;
    hold_after_reset[sink] = 8'(1 << vc);
    reset_router();
    hold_after_reset[sink] = 8'h00;
    set_route(sink, sink);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (model.route_of(sink, p) < 0) continue;
      contenders.push_back(p);
      stream(p, 8'(1 << vc), sink, 1, 1);
    end
    rtr_log::info($sformatf("%0d inputs contend for output %0d VC %0d", contenders.size(), sink, vc));
    wait_cycles(40);
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    receiver[sink].hold = 8'h00;
    wait_cycles(160);
    stop_streams();
    scoreboard.log_enable = 0;

    // Compare the first 100 departures with the rotation
    departures = 0;
    mismatches = 0;
    line = "";
    for (int i = 0; i < scoreboard.log_sink.size() && departures < 100; i++) begin
      if (scoreboard.log_sink[i] != sink) continue;
      if (departures < 12) line = {line, $sformatf(" %0d", scoreboard.log_source[i])};
      if (scoreboard.log_source[i] != contenders[departures % contenders.size()]) begin
        if (mismatches == 0) begin
          first_mismatch = $sformatf("departure %0d came from input %0d, expected %0d", departures,
                                     scoreboard.log_source[i], contenders[departures % contenders.size()]);
        end
        mismatches++;
      end
      departures++;
    end
    rtr_log::info($sformatf("output %0d VC %0d served inputs%s ...", sink, vc, line));
    if (departures < 100) begin
      rtr_log::error($sformatf("output %0d VC %0d: %0d departures under contention, expected 100", sink, vc,
                               departures));
    end
    if (mismatches > 0) begin
      rtr_log::error($sformatf("output %0d VC %0d: %0d departures out of round-robin order, first %s", sink, vc,
                               mismatches, first_mismatch));
    end
    wait_drain(2000, "input round robin");
  endtask

  // DR-3: weights act between the VCs of one input
  task automatic test_dwrr();
    reset_router();
    set_route(3, 3);
    set_threshold(3);
    dwrr_case(0, 0, 1, 0, 3, 4, 1, "one input, VC 0 and VC 3, weights 1:4, one-slot packets");
    dwrr_case(0, 0, 1, 0, 3, 4, 4, "one input, VC 0 and VC 3, weights 1:4, four-slot packets");
    dwrr_case(0, 1, 0, 0, 2, 2, 3, "one input, VC 1 and VC 2, weights 0:2 (0 acts as 1)");
    dwrr_case(0, 1, 3, 1, 5, 1, 2, "two inputs, VC 1 and VC 5, weights 3:1");
    check_quiescent("dwrr");

    rtr_log::info("ties between inputs go round robin, lowest index first after reset");
    for (int o = 0; o < NUM_PORTS; o++) input_round_robin(o, (3 * o + 1) % NUM_VCS);
    check_quiescent("input round robin");
  endtask

  // Wait until every sender has sent its queue
  task automatic wait_senders_idle(int timeout, string what);
    int start = cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      while (!sender[p].idle()) begin
        if (cycle - start > timeout) begin
          rtr_log::error($sformatf("%s: input %0d still has %0d packets to send after %0d cycles", what, p,
                                   sender[p].queued(), timeout));
          return;
        end
        @(posedge clk);
      end
    end
  endtask

  // Add one head to the plan
  function automatic void plan_add(int source, int vc);
    plan_input[plan_count] = source;
    plan_vc[plan_count] = vc;
    plan_count++;
  endfunction

  function automatic void plan_swap(int a, int b);
    int source = plan_input[a];
    int vc = plan_vc[a];
    plan_input[a] = plan_input[b];
    plan_vc[a] = plan_vc[b];
    plan_input[b] = source;
    plan_vc[b] = vc;
  endfunction

  // Shuffle the entries from first on
  function automatic void plan_shuffle(int first);
    for (int i = plan_count - 1; i > first; i--) plan_swap(i, first + rng.below(i - first + 1));
  endfunction

  function automatic void plan_reverse();
    for (int i = 0; i < plan_count / 2; i++) plan_swap(i, plan_count - 1 - i);
  endfunction

  // Every input and VC, with the VCs in never_late first
  function automatic void plan_all_heads(bit [NUM_VCS-1:0] never_late);
    int split;
    plan_count = 0;
    for (int p = 0; p < NUM_PORTS; p++) for (int v = 0; v < NUM_VCS; v++) if (never_late[v]) plan_add(p, v);
    split = plan_count;
    for (int p = 0; p < NUM_PORTS; p++) for (int v = 0; v < NUM_VCS; v++) if (!never_late[v]) plan_add(p, v);
    plan_shuffle(split);
    if (split > 1) begin
      int count = plan_count;
      plan_count = split;
      plan_shuffle(0);
      plan_count = count;
    end
  endfunction

  task automatic set_age_limits(int limits [NUM_VCS]);
    for (int v = 0; v < NUM_VCS; v++) reg_write(ADDR_AGE_LIMIT + 12'(4 * v), 32'(limits[v]));
  endtask

  // Product in GF(8) modulo x^3 + x + 1
  function automatic int gf8_mul(int a, int b);
    int product = 0;
    for (int i = 0; i < 3; i++) if (((b >> i) & 1) != 0) product = product ^ (a << i);
    for (int i = 4; i >= 3; i--) if (((product >> i) & 1) != 0) product = product ^ (11 << (i - 3));
    return product;
  endfunction

  // Row of an orthogonal array of strength 2: any two inputs meet every pair of VCs in one of 64 rows
  function automatic int array_vc(int row, int input_index);
    int x = row / NUM_VCS;
    int y = row % NUM_VCS;
    case (input_index)
      0: return x;
      1: return y;
      2: return x ^ y;
      3: return x ^ gf8_mul(2, y);
      default: return x ^ gf8_mul(4, y);
    endcase
  endfunction

  // Send the planned heads one cycle apart, each repeated copies times, and let them wait
  // The copies go after every first slot is in, so that they only queue behind their heads.
  task automatic age_plan_send(int copies, int settle);
    int start = cycle + 4;
    plan_first.delete();
    plan_later.delete();
    for (int v = 0; v < NUM_VCS; v++) plan_per_vc[v] = 0;
    for (int i = 0; i < plan_count; i++) begin
      plan_first.push_back(send(plan_input[i], plan_vc[i], 4, 1, start + i));
      plan_per_vc[plan_vc[i]]++;
    end
    for (int c = 1; c < copies; c++) begin
      for (int i = 0; i < plan_count; i++) begin
        plan_later.push_back(send(plan_input[i], plan_vc[i], 4, 1, start + plan_count + 2 + i));
        plan_per_vc[plan_vc[i]]++;
      end
    end
    wait_until(start + plan_count + settle);
    wait_senders_idle(200, "age plan");
    wait_cycles(4);
    for (int i = 0; i < plan_count; i++) begin
      if (plan_first[i].sent_cycle[0] != start + i) begin
        rtr_log::error($sformatf("age plan: head %0d sent in cycle %0d, planned for %0d", i,
                                 plan_first[i].sent_cycle[0], start + i));
      end
    end
  endtask


  // Give output 4 one credit per waiting slot and check the departures
  // Heads past their limit leave in the order in which they became heads; the copies become
  // heads as their first slots leave, so they follow in the same order. Heads on VCs in
  // never_late may leave in any order after them.
  task automatic age_plan_check(bit [NUM_VCS-1:0] never_late, string what);
    rtr_packet expected [$];
    int total;
    int start;
    int mismatches;
    string first_mismatch;
    foreach (plan_first[i]) if (!never_late[plan_first[i].vc]) expected.push_back(plan_first[i]);
    foreach (plan_later[i]) if (!never_late[plan_later[i].vc]) expected.push_back(plan_later[i]);
    foreach (expected[i]) starved_expected[expected[i].source]++;
    total = plan_first.size() + plan_later.size();
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    for (int v = 0; v < NUM_VCS; v++) repeat (plan_per_vc[v]) receiver[4].give(v);
    start = cycle;
    while (scoreboard.outstanding() > 0 && cycle - start < 40 * total + 100) @(posedge clk);
    wait_cycles(2);
    scoreboard.log_enable = 0;
    if (scoreboard.log_packet.size() != total) begin
      rtr_log::error($sformatf("%s: %0d of %0d waiting slots left output 4", what, scoreboard.log_packet.size(),
                               total));
      scoreboard.report_missing(4);
      return;
    end
    mismatches = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (scoreboard.log_packet[i] != expected[i].id) begin
        if (mismatches == 0) begin
          first_mismatch = $sformatf("departure %0d was packet %0d, expected %s", i, scoreboard.log_packet[i],
                                     expected[i].describe());
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      rtr_log::error($sformatf("%s: %0d of %0d past-limit heads left out of order, first %s", what, mismatches,
                               expected.size(), first_mismatch));
    end
  endtask

  // Every head that passed its limit counted once, then clear for the next phase
  task automatic check_starved(string what);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_STARVED + 12'(4 * p), 32'(starved_expected[p]), $sformatf("%s: STARVED[%0d]", what, p));
      reg_write(ADDR_STARVED + 12'(4 * p), 32'h0);
      starved_expected[p] = 0;
    end
  endtask

  // Age order over all 40 heads and across inputs, with saturation and limit changes
  task automatic test_age_order();
    int limits [NUM_VCS];
    int low [NUM_VCS];
    int never [NUM_VCS];

    // Hold back every credit of output 4 so that the plan checks alone release the heads
    for (int v = 0; v < NUM_VCS; v++) begin
      receiver[4].initial_credits[v] = 0;
      never[v] = 255;
    end
    receiver[4].manual_return = 1;
    reset_router();
    set_route(4, 4);
    for (int p = 0; p < NUM_PORTS; p++) starved_expected[p] = 0;

    rtr_log::info("40 heads for output 4 in random order, then reversed with a second slot behind each");
    for (int v = 0; v < NUM_VCS; v++) low[v] = rng.range(0, 8);
    set_age_limits(low);
    plan_all_heads('0);
    age_plan_send(1, 30);
    age_plan_check('0, "40 heads");
    check_starved("40 heads");
    plan_reverse();
    age_plan_send(2, 30);
    age_plan_check('0, "40 heads reversed, two slots each");
    check_starved("40 heads reversed, two slots each");

    // Set limits that the heads of half the VCs never reach, as they wait at most about 130 cycles
    rtr_log::info("heads that stay under their limit are older than every past-limit head");
    for (int v = 0; v < NUM_VCS; v++) limits[v] = (v % 2 == 1) ? rng.range(160, 255) : low[v];
    set_age_limits(limits);
    plan_all_heads(8'hAA);
    age_plan_send(1, 30);
    age_plan_check(8'hAA, "odd VCs under the limit");
    for (int v = 0; v < NUM_VCS; v++) limits[v] = (v % 2 == 0) ? rng.range(160, 255) : low[v];
    set_age_limits(limits);
    plan_all_heads(8'h55);
    age_plan_send(1, 30);
    age_plan_check(8'h55, "even VCs under the limit");
    check_starved("half the VCs under the limit");

    rtr_log::info("40 heads wait 300 cycles, past the saturation of their ages");
    for (int v = 0; v < NUM_VCS; v++) limits[v] = rng.range(100, 250);
    limits[0] = 254;
    limits[1] = 255;
    set_age_limits(limits);
    plan_all_heads(8'h02);
    age_plan_send(1, 300);
    age_plan_check(8'h02, "saturated ages");
    check_starved("saturated ages");

    rtr_log::info("limits lowered, raised and lowered again while 40 heads wait");
    set_age_limits(never);
    plan_all_heads('0);
    age_plan_send(1, 20);
    set_age_limits(low);
    wait_cycles(12);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_STARVED + 12'(4 * p), 32'(NUM_VCS), $sformatf("STARVED[%0d] after the limits were lowered", p));
    end
    set_age_limits(never);
    wait_cycles(12);
    set_age_limits(low);
    wait_cycles(12);
    age_plan_check('0, "limits changed while waiting");
    check_starved("limits lowered twice");

    rtr_log::info("one head per input in 128 rounds, every pair of VCs of every two inputs in both orders");
    for (int v = 0; v < NUM_VCS; v++) limits[v] = 2;
    set_age_limits(limits);
    for (int round = 0; round < 2 * NUM_VCS * NUM_VCS; round++) begin
      int row = round / 2;
      plan_count = 0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        int p = (round % 2 == 0) ? i : NUM_PORTS - 1 - i;
        plan_add(p, array_vc(row, p));
      end
      age_plan_send(1, 12);
      age_plan_check('0, $sformatf("round %0d", round));
    end
    check_starved("one head per input");

    for (int v = 0; v < NUM_VCS; v++) receiver[4].initial_credits[v] = VC_RESERVE_RESET + 1;
    receiver[4].manual_return = 0;
    check_quiescent("age order");
  endtask

  // DR-13: heads past their age limit leave oldest first; STARVED counts them once
  task automatic test_age();
    rtr_packet order [$];
    int sources [6] = '{4, 0, 1, 2, 3, 0};
    int vcs [6] = '{6, 1, 2, 3, 1, 4};
    int offsets [6] = '{0, 20, 24, 28, 32, 36};
    int expected_order [6] = '{1, 2, 3, 4, 5, 0};
    int starved [NUM_PORTS] = '{2, 1, 1, 1, 0};
    int start;
    logic [31:0] value;
    hold_after_reset[4] = 8'hFF;
    reset_router();
    hold_after_reset[4] = 8'h00;
    set_route(4, 4);
    for (int v = 1; v <= 4; v++) reg_write(ADDR_AGE_LIMIT + 12'(4 * v), 32'd10);

    rtr_log::info("six heads wait for output 4, five of them past their limit");
    start = cycle + 5;
    for (int i = 0; i < 6; i++) order.push_back(send(sources[i], vcs[i], 4, 1, start + offsets[i]));
    wait_until(start + 140);
    scoreboard.clear_log();
    scoreboard.log_enable = 1;
    receiver[4].hold = 8'h00;
    wait_drain(1000, "age order");
    scoreboard.log_enable = 0;
    if (scoreboard.log_packet.size() != 6) begin
      rtr_log::error($sformatf("%0d slots left output 4, expected 6", scoreboard.log_packet.size()));
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (scoreboard.log_packet[i] != order[expected_order[i]].id) begin
          rtr_log::error($sformatf("departure %0d was packet %0d, expected %s", i, scoreboard.log_packet[i],
                                   order[expected_order[i]].describe()));
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_STARVED + 12'(4 * p), 32'(starved[p]), $sformatf("STARVED[%0d]", p));
      reg_expect(ADDR_STARVED + 12'(4 * p), 32'(starved[p]), $sformatf("STARVED[%0d] read again", p));
    end
    reg_write(ADDR_STARVED, 32'h0000_1234);
    reg_expect(ADDR_STARVED, 32'h0, "STARVED[0] after a write");
    reg_expect(ADDR_STARVED + 12'h4, 32'd1, "STARVED[1] after writing STARVED[0]");

    rtr_log::info("a head with the limit 255 waits 300 cycles and is never past it");
    receiver[4].hold = 8'h40;
    start = cycle + 2;
    void'(send(1, 6, 4, 1, start));
    wait_until(start + 300);
    receiver[4].hold = 8'h00;
    wait_drain(1000, "limit 255");
    reg_expect(ADDR_STARVED + 12'h4, 32'd1, "STARVED[1] after a wait under the limit 255");
    check_quiescent("age");

    test_age_order();
  endtask

  // Fill one input to an output that returns no credit and compare with the credit rules
  task automatic admission_fill(int k, int reserves [NUM_VCS], int class_reserves [NUM_CLASSES], string what);
    int sum;
    int predicted [NUM_VCS];
    int fits;
    int total;
    int last_credit;
    int value;
    string message;
    rtr_log::info($sformatf("%s: k %0d, reserves %0d %0d %0d %0d %0d %0d %0d %0d, class %0d %0d %0d %0d", what, k,
                            reserves[0], reserves[1], reserves[2], reserves[3], reserves[4], reserves[5],
                            reserves[6], reserves[7], class_reserves[0], class_reserves[1], class_reserves[2],
                            class_reserves[3]));
    hold_after_reset[3] = 8'hFF;
    reset_router();
    hold_after_reset[3] = 8'h00;
    set_route(3, 3);
    set_threshold(k);
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, 0);
    for (int c = 0; c < NUM_CLASSES; c++) reg_write(ADDR_CLASS_RESERVE + 12'(4 * c), 32'(class_reserves[c]));
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, reserves[v]);
    wait_cycles(60);

    // Holdings after the reserve writes
    fits = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      predicted[v] = (reserves[v] + 1 > VC_RESERVE_RESET + 1) ? reserves[v] + 1 : VC_RESERVE_RESET + 1;
      fits += predicted[v];
    end
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) total += sender[0].credits_seen[v];
    for (int v = 0; v < NUM_VCS; v++) begin
      if (fits <= model.depth && sender[0].credits_seen[v] != predicted[v]) begin
        rtr_log::error($sformatf("%s: VC %0d holds %0d credits after the reserve writes, expected %0d", what, v,
                                 sender[0].credits_seen[v], predicted[v]));
      end
    end
    if (fits > model.depth && total != model.depth) begin
      rtr_log::error($sformatf("%s: reserves do not fit, yet only %0d of %0d slots were issued", what, total,
                               model.depth));
    end

    // Arrival-order model from the measured holdings
    admission[0].configure(model);
    for (int v = 0; v < NUM_VCS; v++) admission[0].held[v] = sender[0].credits_seen[v];
    sender[0].admission = admission[0];
    sender[0].track_admission = 1;
    stream(0, 8'hFF, 3, 1, 1);
    last_credit = cycle;
    while (cycle - last_credit < 60 || cycle - sender[0].last_slot_cycle < 30) begin
      if (sender[0].last_credit_cycle > last_credit) last_credit = sender[0].last_credit_cycle;
      if (cycle > last_credit + 2000) break;
      @(posedge clk);
    end
    stop_streams();
    for (int v = 0; v < NUM_VCS; v++) sender[0].queue[v].delete();
    sender[0].track_admission = 0;

    sum = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      sum += sender[0].credits_seen[v];
      if (sender[0].credits_seen[v] != admission[0].held[v]) begin
        rtr_log::error($sformatf("%s: VC %0d received %0d credits, the credit rules give %0d", what, v,
                                 sender[0].credits_seen[v], admission[0].held[v]));
      end
      if (sender[0].credit[v] != 0) begin
        rtr_log::error($sformatf("%s: VC %0d still holds %0d credits after filling", what, v, sender[0].credit[v]));
      end
    end
    message = admission[0].fixed_point_error(8'hFF);
    if (message != "") rtr_log::error($sformatf("%s: %s", what, message));
    if (sum > model.depth) rtr_log::error($sformatf("%s: %0d credits issued against %0d slots", what, sum, model.depth));
    value = 0;
    for (int v = 0; v < NUM_VCS; v++) value += admission[0].earned[v];
    rtr_log::info($sformatf("%s: %0d slots buffered, %0d of them on pool credits earned by arrivals", what, sum,
                            value));
    reg_expect(ADDR_OCCUPANCY, 32'(sum), $sformatf("%s: OCCUPANCY[0] when full", what));
    receiver[3].hold = 8'h00;
    wait_drain(3000, what);
    check_quiescent(what);
  endtask


  // Reset with the VC reserves written before the first credit leaves, every output held
  task automatic reset_with_reserves(int reserves [NUM_VCS]);
    for (int o = 0; o < NUM_PORTS; o++) hold_after_reset[o] = 8'hFF;
    reset_request = MIN_RESET_CYCLES;
    check_topup = 0;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
    for (int v = 0; v < NUM_VCS; v++) begin
      rtr_ahb_op op = new(ADDR_VC_RESERVE + 12'(4 * v), 1, 32'(reserves[v]));
      ahb_master.push(op);
    end
    for (int o = 0; o < NUM_PORTS; o++) hold_after_reset[o] = 8'h00;
    wait_until(reset_cycle0 + reset_length + FIRST_CREDIT_AFTER_RELEASE + 30);
    check_topup = 1;
    read_info();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (sender[p].credits_seen[v] != reserves[v] + 1) begin
          rtr_log::error($sformatf("input %0d VC %0d holds %0d credits after VC_RESERVE %0d was written from the first cycle",
                                   p, v, sender[p].credits_seen[v], reserves[v]));
        end
      end
    end
  endtask

  // One VC of every input grows into the pool alone until its threshold stops it
  // Input p sends on VC (pass + p) mod 8 to output p + 1, which is held, so eight passes cover every VC of every
  // input. The outputs are shifted by one because revision 1 discards the tw U-turn.
  task automatic admission_single_vc(int pass);
    int reserves [NUM_VCS];
    int class_reserves [NUM_CLASSES];
    int active [NUM_PORTS];
    int k;
    int last_credit;
    int last_slot;
    string message;
    k = (pass < 7) ? pass - 3 : rng.range(-3, 3);
    for (int v = 0; v < NUM_VCS; v++) reserves[v] = rng.below(5);
    for (int c = 0; c < NUM_CLASSES; c++) class_reserves[c] = (pass % 2 == 1) ? rng.below(4) : 0;
    rtr_log::info($sformatf("pass %0d: one VC per input alone, k %0d, reserves %0d %0d %0d %0d %0d %0d %0d %0d, class %0d %0d %0d %0d",
                            pass, k, reserves[0], reserves[1], reserves[2], reserves[3], reserves[4], reserves[5],
                            reserves[6], reserves[7], class_reserves[0], class_reserves[1], class_reserves[2],
                            class_reserves[3]));
    reset_with_reserves(reserves);
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    set_threshold(k);
    for (int c = 0; c < NUM_CLASSES; c++) reg_write(ADDR_CLASS_RESERVE + 12'(4 * c), 32'(class_reserves[c]));
    wait_cycles(8);

    // Follow every arrival with the credit rules
    for (int p = 0; p < NUM_PORTS; p++) begin
      active[p] = (pass + p) % NUM_VCS;
      admission[p].configure(model);
      for (int v = 0; v < NUM_VCS; v++) begin
        admission[p].held[v] = sender[p].credits_seen[v];
        admission[p].earned[v] = 0;
      end
      sender[p].admission = admission[p];
      sender[p].track_admission = 1;
      stream(p, 8'(1 << active[p]), (p + 1) % NUM_PORTS, 1, 1);
    end
    last_credit = cycle;
    last_slot = cycle;
    while (cycle - last_credit < 60 || cycle - last_slot < 30) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (sender[p].last_credit_cycle > last_credit) last_credit = sender[p].last_credit_cycle;
        if (sender[p].last_slot_cycle > last_slot) last_slot = sender[p].last_slot_cycle;
      end
      if (cycle > last_credit + 2000) break;
      @(posedge clk);
    end
    stop_streams();

    // Every credit as the rules give it, and none left that the rules would still grant
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) sender[p].queue[v].delete();
      sender[p].track_admission = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (sender[p].credits_seen[v] != admission[p].held[v]) begin
          rtr_log::error($sformatf("pass %0d: input %0d VC %0d received %0d credits, the credit rules give %0d", pass,
                                   p, v, sender[p].credits_seen[v], admission[p].held[v]));
        end
      end
      if (sender[p].credit[active[p]] != 0) begin
        rtr_log::error($sformatf("pass %0d: input %0d VC %0d still holds %0d credits after filling", pass, p,
                                 active[p], sender[p].credit[active[p]]));
      end
      message = admission[p].fixed_point_error(8'(1 << active[p]));
      if (message != "") rtr_log::error($sformatf("pass %0d: input %0d: %s", pass, p, message));
      rtr_log::info($sformatf("pass %0d: input %0d VC %0d holds %0d slots, %0d of them earned from the pool", pass, p,
                              active[p], sender[p].total_sent, admission[p].earned[active[p]]));
      reg_expect(ADDR_OCCUPANCY + 12'(4 * p), 32'(sender[p].total_sent),
                 $sformatf("pass %0d: OCCUPANCY[%0d] when full", pass, p));
    end
    for (int o = 0; o < NUM_PORTS; o++) receiver[o].hold = 8'h00;
    wait_drain(3000, $sformatf("single VC pass %0d", pass));
    check_quiescent($sformatf("single VC pass %0d", pass));
  endtask

  // DR-4, DR-9, R2-3 and R2-4
  task automatic test_admission();
    int reserves [NUM_VCS];
    int class_reserves [NUM_CLASSES];
    int budget;
    int value;
    int discards;
    logic [31:0] data;

    // Pool nearly empty with every VC eligible
    reset_router();
    budget = model.depth - 8;
    for (int round = 0; round < 3; round++) begin
      int sum = 0;
      for (int c = 0; c < NUM_CLASSES; c++) class_reserves[c] = (round == 0) ? rng.below(2) : rng.below(4);
      for (int v = 0; v < NUM_VCS; v++) begin
        reserves[v] = (round == 0) ? VC_RESERVE_RESET + rng.below(3) : rng.below(20);
        if (round == 2) reserves[v] = VC_RESERVE_RESET;
      end
      for (int c = 0; c < NUM_CLASSES; c++) sum += class_reserves[c];
      for (int v = 0; v < NUM_VCS; v++) sum += reserves[v];
      while (sum > budget - rng.below(4)) begin
        value = rng.below(NUM_VCS);
        if (reserves[value] > 0) begin
          reserves[value]--;
          sum--;
        end
      end
      admission_fill(rng.range(-3, 3), reserves, class_reserves, $sformatf("fill %0d", round));
    end

    // DR-9 on one router: every reserve at 0 still makes progress
    rtr_log::info("every VC_RESERVE at 0, random traffic on every VC");
    reset_router();
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, 0);
    set_threshold(-3);
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_vcs[p] = '1;
      stream_dest_count[p] = 0;
      for (int d = 0; d < NUM_PORTS; d++) add_stream_dest(p, d);
      stream_len_min[p] = 1;
      stream_len_max[p] = 8;
      stream_on[p] = 1;
      receiver[p].jitter = 6;
    end
    wait_cycles(1200);
    stop_streams();
    wait_drain(4000, "reserves at 0");
    check_quiescent("reserves at 0");
    for (int p = 0; p < NUM_PORTS; p++) receiver[p].jitter = 0;

    // R2-4: reserves lowered on five VCs and raised on VC 7 while the credits are out
    rtr_log::info("reserve writes while credits are out");
    hold_after_reset[3] = 8'h60;
    reset_request = MIN_RESET_CYCLES;
    check_topup = 0;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
    for (int v = 0; v < NUM_VCS; v++) begin
      rtr_ahb_op op = new(ADDR_VC_RESERVE + 12'(4 * v), 1, 32'd11);
      ahb_master.push(op);
    end
    hold_after_reset[3] = 8'h00;
    wait_until(reset_cycle0 + reset_length + FIRST_CREDIT_AFTER_RELEASE + 30);
    check_topup = 1;
    read_info();
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender[0].credits_seen[v] != 12) begin
        rtr_log::error($sformatf("VC %0d holds %0d credits after VC_RESERVE 11 was written from the first cycle, expected 12",
                                 v, sender[0].credits_seen[v]));
      end
    end
    set_route(3, 3);
    set_route(4, 4);
    set_reserve(7, 59, 1);
    reg_expect(ADDR_VC_RESERVE + 12'h1C, 32'd11, "VC_RESERVE[7] after a rejected write");
    for (int v = 0; v <= 4; v++) set_reserve(v, 0);
    set_reserve(7, 59);
    for (int i = 0; i < 12; i++) begin
      void'(send(0, 5, 3, 1));
      void'(send(0, 6, 3, 1));
    end
    for (int v = 0; v <= 4; v++) for (int i = 0; i < 12; i++) void'(send(0, v, 4, 5));
    begin
      int start = cycle;
      while (sender[0].credits_seen[7] < 60) begin
        if (sender[0].credits_seen[5] > 12 || sender[0].credits_seen[6] > 12) begin
          rtr_log::error($sformatf("VC 5 or 6 earned a pool credit (%0d, %0d) while VC 7 is below its reserve",
                                   sender[0].credits_seen[5], sender[0].credits_seen[6]));
          break;
        end
        if (cycle - start > 3000) begin
          rtr_log::error($sformatf("VC 7 holds %0d credits, its raised reserve of 60 was never issued",
                                   sender[0].credits_seen[7]));
          break;
        end
        @(posedge clk);
      end
    end
    rtr_log::info($sformatf("VC 7 reached %0d credits", sender[0].credits_seen[7]));
    receiver[3].hold = 8'h00;
    wait_drain(3000, "reserve writes");
    if (sender[0].out_credits(7) != 60) begin
      rtr_log::error($sformatf("VC 7 holds %0d credits at the end, expected 60", sender[0].out_credits(7)));
    end
    check_quiescent("reserve writes");

    // R2-3: discards behind a draining backlog on one VC, with no pool at all
    rtr_log::info("discards behind a draining backlog, pool of 0");
    hold_after_reset[3] = 8'h04;
    reset_router();
    hold_after_reset[3] = 8'h00;
    set_route(3, 3);
    value = (model.depth - 8) / NUM_VCS;
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, value);
    wait_cycles(30);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender[0].credits_seen[v] != value + 1) begin
        rtr_log::error($sformatf("VC %0d holds %0d credits after VC_RESERVE %0d, expected %0d", v,
                                 sender[0].credits_seen[v], value, value + 1));
      end
    end
    for (int i = 0; i < value + 1; i++) void'(send(0, 2, 3, 1));
    wait_cycles(40);
    discards = 0;
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 2) begin
        void'(send(0, 2, 3, 1));
      end else begin
        void'(send(0, 2, 50, 1 + (i % 2)));
        discards += 1 + (i % 2);
      end
    end
    receiver[3].hold = 8'h00;
    wait_drain(3000, "discards behind a backlog");
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender[0].out_credits(v) != value + 1) begin
        rtr_log::error($sformatf("VC %0d holds %0d credits after the discards, expected exactly %0d", v,
                                 sender[0].out_credits(v), value + 1));
      end
    end
    if (model.discarded[0] != discards) rtr_log::error("bench discard count mismatch");
    check_quiescent("discards behind a backlog");

    rtr_log::info("one VC of every input alone against its pool threshold, every VC of every input");
    for (int pass = 0; pass < NUM_VCS; pass++) admission_single_vc(pass);
  endtask

  // Unrouted packets never appear, are counted in slots and give their credits back
  task automatic test_discard();
    int start;
    int sent;
    int first_counted;
    int results [11];
    logic [31:0] value;
    reset_router();
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int d = 10; d < 15; d++) set_route(d, 5);
    for (int d = 20; d < 25; d++) set_route(d, 6);
    for (int d = 30; d < 35; d++) set_route(d, 7);

    rtr_log::info("mixed routed and unrouted packets from every input");
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_vcs[p] = '1;
      stream_dest_count[p] = 0;
      for (int d = 0; d < NUM_PORTS; d++) add_stream_dest(p, d);
      for (int d = 10; d < 15; d++) add_stream_dest(p, d);
      for (int d = 20; d < 25; d++) add_stream_dest(p, d);
      for (int d = 30; d < 35; d++) add_stream_dest(p, d);
      add_stream_dest(p, 63);
      stream_len_min[p] = 1;
      stream_len_max[p] = 8;
      stream_on[p] = 1;
    end
    wait_cycles(700);
    stop_streams();
    wait_drain(3000, "mixed discards");
    check_quiescent("mixed discards");

    rtr_log::info("unrouted one-slot packets at full rate on one VC");
    stream(1, 8'h10, 63, 1, 1);
    wait_cycles(60);
    start = sender[1].total_sent;
    wait_cycles(300);
    sent = sender[1].total_sent - start;
    rtr_log::info($sformatf("%0d discarded slots sent in 300 cycles", sent));
    if (sent < 300) rtr_log::error($sformatf("discards ran at %0d slots in 300 cycles, below one per cycle", sent));
    stop_streams();
    wait_drain(2000, "discard stream");
    check_quiescent("discard stream");

    rtr_log::info("a discard on every VC of every input, then idle cycles with its fields left on the pins");
    for (int round = 0; round < NUM_VCS; round++) begin
      int credits_before [NUM_PORTS];
      int vcs [NUM_PORTS];
      int unrouted [4] = '{63, 12, 22, 32};
      int total;
      start = cycle + 4;
      for (int p = 0; p < NUM_PORTS; p++) begin
        vcs[p] = (round + p) % NUM_VCS;
        credits_before[p] = 0;
        for (int v = 0; v < NUM_VCS; v++) credits_before[p] += sender[p].credits_seen[v];
        void'(send(p, vcs[p], unrouted[(round + p) % 4], 1, start));
      end
      wait_cycles(40);
      for (int p = 0; p < NUM_PORTS; p++) begin
        total = 0;
        for (int v = 0; v < NUM_VCS; v++) total += sender[p].credits_seen[v];
        if (total != credits_before[p] + 1 || sender[p].out_credits(vcs[p]) != VC_RESERVE_RESET + 1) begin
          rtr_log::error($sformatf("input %0d: %0d credits returned for one discard on VC %0d followed by 40 idle cycles, VC %0d holds %0d",
                                   p, total - credits_before[p], vcs[p], vcs[p], sender[p].out_credits(vcs[p])));
        end
      end
    end
    check_quiescent("discards then idle");

    // Find the first discard that a clear no longer removes, one slot at a time
    rtr_log::info("DISCARDED cleared next to single discards");
    first_counted = 99;
    for (int offset = -4; offset <= 6; offset++) begin
      rtr_ahb_op clear;
      rtr_packet packet;
      int address_cycle;
      reg_write(ADDR_DISCARDED + 12'h8, 32'h0);
      address_cycle = cycle + 20;
      ahb_master.hold_until = address_cycle;
      clear = new(ADDR_DISCARDED + 12'h8, 1, 32'hFFFF_FFFF);
      ahb_master.push(clear);
      packet = send(2, 0, 63, 1, address_cycle + offset);
      while (!clear.done) @(posedge clk);
      wait_cycles(16);
      if (clear.address_cycle != address_cycle || packet.sent_cycle[0] != address_cycle + offset) begin
        rtr_log::error($sformatf("clear placed in cycle %0d and discard in cycle %0d, wanted %0d and %0d",
                                 clear.address_cycle, packet.sent_cycle[0], address_cycle, address_cycle + offset));
      end
      reg_read(ADDR_DISCARDED + 12'h8, value);
      results[offset + 4] = int'(value);
      model.discarded[2] = int'(value);
      if (value > 1) rtr_log::error($sformatf("DISCARDED[2] reads %0d after a single discard", value));
      if (value == 1 && first_counted == 99) first_counted = offset;
      if (value == 0 && first_counted != 99) begin
        rtr_log::error($sformatf("a discard %0d cycles after the clear's address phase was removed, one %0d cycles after it was kept",
                                 offset, first_counted));
      end
    end
    if (first_counted == 99) begin
      rtr_log::error("no single discard survived a clear up to 6 cycles after its address phase");
      first_counted = 0;
    end
    rtr_log::info($sformatf("a discard at the pins survives a clear whose address phase is %0d or more cycles earlier",
                            first_counted));

    // A discard every cycle across the clear keeps exactly those on the later side
    begin
      rtr_ahb_op clear;
      rtr_packet packets [$];
      int address_cycle;
      int expected;
      reg_write(ADDR_DISCARDED + 12'h8, 32'h0);
      address_cycle = cycle + 24;
      ahb_master.hold_until = address_cycle;
      clear = new(ADDR_DISCARDED + 12'h8, 1, 32'h0);
      ahb_master.push(clear);
      for (int offset = -8; offset <= 9; offset++) packets.push_back(send(2, 0, 63, 1, address_cycle + offset));
      while (!clear.done || !sender[2].idle()) @(posedge clk);
      wait_cycles(16);
      for (int i = 0; i < packets.size(); i++) begin
        if (packets[i].sent_cycle[0] != address_cycle - 8 + i) begin
          rtr_log::error($sformatf("discard %0d sent in cycle %0d, wanted %0d", i, packets[i].sent_cycle[0],
                                   address_cycle - 8 + i));
        end
      end
      expected = 9 - first_counted + 1;
      reg_read(ADDR_DISCARDED + 12'h8, value);
      rtr_log::info($sformatf("DISCARDED[2] counts %0d of 18 discards around a clear, expected %0d", value, expected));
      if (int'(value) != expected) begin
        rtr_log::error($sformatf("DISCARDED[2] counts %0d discards around a clear, expected %0d", value, expected));
      end
      model.discarded[2] = int'(value);
    end
    check_quiescent("discard clear");
  endtask

  // DR-10: wait states, every register, every error, read-only and clear-on-write
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unmapped [13] = '{12'h174, 12'h178, 12'h17C, 12'h194, 12'h19C, 12'h1B4, 12'h1BC, 12'h1D4, 12'h1E8,
                                   12'h1FC, 12'h200, 12'h800, 12'hFFC};
    int sum;
    reset_router();

    rtr_log::info("IDLE and BUSY get a zero-wait OKAY");
    wait_cycles(40);
    if (ahb_checker.idle_checked < 30) rtr_log::error("the checker saw too few idle cycles");

    rtr_log::info("reset values of every register, back-to-back reads");
    for (int d = 0; d < ROUTE_ENTRIES; d++) reg_expect(ADDR_ROUTE + 12'(4 * d), ROUTE_RESET, "ROUTE reset value");
    for (int v = 0; v < NUM_VCS; v++) begin
      reg_expect(ADDR_WEIGHT + 12'(4 * v), WEIGHT_RESET, "WEIGHT reset value");
      reg_expect(ADDR_AGE_LIMIT + 12'(4 * v), AGE_LIMIT_RESET, "AGE_LIMIT reset value");
      reg_expect(ADDR_VC_RESERVE + 12'(4 * v), VC_RESERVE_RESET, "VC_RESERVE reset value");
    end
    for (int c = 0; c < NUM_CLASSES; c++) reg_expect(ADDR_CLASS_RESERVE + 12'(4 * c), 0, "CLASS_RESERVE reset value");
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "THRESHOLD reset value");
    if (REVISION >= 2) reg_expect(ADDR_CONTROL, 32'h0, "CONTROL reset value");

    // REV1-2: the revision of the RTL under test and the specified depth
    reg_read(ADDR_INFO, value);
    rtr_log::info($sformatf("INFO reads 0x%04h: revision %0d, depth %0d", value, value[15:8], value[7:0]));
    if (value !== {16'h0, 8'(REVISION), 8'(BUFFER_DEPTH)}) begin
      rtr_log::error($sformatf("INFO reads 0x%08h, expected revision %0d in bits 15:8 and BUFFER_DEPTH %0d in 7:0",
                               value, REVISION, BUFFER_DEPTH));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_OCCUPANCY + 12'(4 * p), 0, "OCCUPANCY reset value");
      reg_expect(ADDR_STARVED + 12'(4 * p), 0, "STARVED reset value");
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 0, "DISCARDED reset value");
    end

    rtr_log::info("write and read back every writable register");
    for (int d = 0; d < ROUTE_ENTRIES; d++) begin
      pattern = 32'(rng.next());
      reg_write(ADDR_ROUTE + 12'(4 * d), pattern);
      reg_read(ADDR_ROUTE + 12'(4 * d), value);
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      reg_write(ADDR_WEIGHT + 12'(4 * v), 32'(rng.next()));
      reg_read(ADDR_WEIGHT + 12'(4 * v), value);
      reg_write(ADDR_AGE_LIMIT + 12'(4 * v), 32'(rng.next()));
      reg_read(ADDR_AGE_LIMIT + 12'(4 * v), value);
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      reg_write(ADDR_VC_RESERVE + 12'(4 * v), 32'hFFFF_FF80 | 32'(rng.below(14)));
      reg_read(ADDR_VC_RESERVE + 12'(4 * v), value);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_write(ADDR_CLASS_RESERVE + 12'(4 * c), 32'hFFFF_FF80 | 32'(rng.below(3)));
      reg_read(ADDR_CLASS_RESERVE + 12'(4 * c), value);
    end
    for (int k = -3; k <= 3; k++) begin
      reg_write(ADDR_THRESHOLD, 32'hFFFF_FFF8 | (32'(k) & 32'h7));
      reg_read(ADDR_THRESHOLD, value);
    end

    rtr_log::info("error responses, none of them applied");
    for (int i = 0; i < 13; i++) begin
      reg_read(unmapped[i], value, 1);
      reg_write(unmapped[i], 32'h5A5A_5A5A, 1);
    end

    // CONTROL is mapped from revision 2; bit 0 clear leaves the lock alone
    if (REVISION >= 2) begin
      reg_write(ADDR_CONTROL, 32'h5A5A_5A5A);
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write with bit 0 clear");
    end else begin
      reg_read(ADDR_CONTROL, value, 1);
      reg_write(ADDR_CONTROL, 32'h5A5A_5A5B, 1);
    end
    for (int size = 0; size < 8; size++) begin
      rtr_ahb_op op;
      if (size == 2) continue;
      op = new(ADDR_WEIGHT, 1, 32'h77, 3'(size));
      reg_access(op);
      if (!op.error) rtr_log::error($sformatf("write with hsize %0d got OKAY", size));
      op = new(ADDR_WEIGHT, 0, 32'h0, 3'(size));
      reg_access(op);
      if (!op.error) rtr_log::error($sformatf("read with hsize %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_WEIGHT + 12'(offset), 32'h66, 1);
      reg_read(ADDR_ROUTE + 12'h10 + 12'(offset), value, 1);
    end
    reg_expect(ADDR_WEIGHT, 32'(model.weight[0]), "WEIGHT[0] after rejected writes");
    for (int p = 0; p < NUM_PORTS; p++) reg_write(ADDR_OCCUPANCY + 12'(4 * p), 32'h1, 1);
    reg_write(ADDR_INFO, 32'h40, 1);
    reg_expect(ADDR_INFO, model.info_value(), "INFO after a rejected write");
    reg_write(ADDR_THRESHOLD, 32'h4, 1);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFC, 1);
    reg_expect(ADDR_THRESHOLD, 32'(model.threshold_bits), "THRESHOLD after rejected writes");

    rtr_log::info("reserve sum check at the limit");
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, 0);
    for (int c = 0; c < NUM_CLASSES; c++) reg_write(ADDR_CLASS_RESERVE + 12'(4 * c), 32'h0);
    set_reserve(0, 127, 1);
    set_reserve(0, model.depth - 8);
    reg_write(ADDR_CLASS_RESERVE, 32'h1, 1);
    set_reserve(1, 1, 1);
    set_reserve(0, model.depth - 9);
    reg_write(ADDR_CLASS_RESERVE + 12'hC, 32'h1);
    set_reserve(2, 1, 1);
    reg_expect(ADDR_VC_RESERVE + 12'h8, 32'h0, "VC_RESERVE[2] after a rejected write");
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, VC_RESERVE_RESET - 1);
    reg_write(ADDR_CLASS_RESERVE + 12'hC, 32'h0);
    for (int v = 0; v < NUM_VCS; v++) set_reserve(v, VC_RESERVE_RESET);

    rtr_log::info("counters: OCCUPANCY, DISCARDED and STARVED");
    hold_after_reset[3] = 8'h01;
    reset_router();
    hold_after_reset[3] = 8'h00;
    set_route(3, 3);
    reg_write(ADDR_AGE_LIMIT, 32'h0);
    for (int i = 0; i < 5; i++) void'(send(1, 0, 3, 2));
    for (int i = 0; i < 3; i++) void'(send(4, 1, 40, 3));
    wait_cycles(40);
    reg_expect(ADDR_OCCUPANCY + 12'h4, 32'd10, "OCCUPANCY[1] with 10 slots held");
    reg_expect(ADDR_DISCARDED + 12'h10, 32'd9, "DISCARDED[4] after 9 unrouted slots");
    reg_expect(ADDR_DISCARDED + 12'h10, 32'd9, "DISCARDED[4] read again");
    reg_expect(ADDR_STARVED + 12'h4, 32'd1, "STARVED[1] with one head past the limit 0");
    reg_write(ADDR_DISCARDED + 12'h10, 32'hFFFF_FFFF);
    reg_expect(ADDR_DISCARDED + 12'h10, 32'd0, "DISCARDED[4] after a write");
    reg_write(ADDR_STARVED + 12'h4, 32'h0);
    reg_expect(ADDR_STARVED + 12'h4, 32'd0, "STARVED[1] after a write");
    reg_write(ADDR_AGE_LIMIT, 32'd255);
    receiver[3].hold = 8'h00;
    wait_drain(1000, "counters");
    reg_expect(ADDR_STARVED + 12'h4, 32'd0, "STARVED[1] after the limit went back to 255");
    check_quiescent("counters");

    rtr_log::info("random accesses with idle, busy and deselected cycles");
    ahb_master.idle_permille = 400;
    for (int i = 0; i < 150; i++) begin
      rtr_ahb_op op;
      int choice = rng.below(10);
      logic [11:0] address;
      if (choice < 4) address = ADDR_ROUTE + 12'(4 * rng.below(64));
      else if (choice < 6) address = ADDR_WEIGHT + 12'(4 * rng.below(16));
      else if (choice < 7) address = 12'(rng.below(4096));
      else if (choice < 8) address = ADDR_THRESHOLD;
      else address = ADDR_OCCUPANCY + 12'(4 * rng.below(24));
      op = new(address, rng.chance(500), 32'(rng.next()), rng.chance(900) ? 3'b010 : 3'(rng.below(8)));
      if (op.write && address >= ADDR_OCCUPANCY && address < ADDR_INFO) op.wdata = 32'h0;
      if (op.write && address == ADDR_THRESHOLD) op.wdata = 32'(rng.below(8));
      op.idle_before = rng.below(3);
      if (address >= ADDR_STARVED && address < ADDR_INFO && op.write && op.size == 3'b010 && address[1:0] == 0) begin
        op.write = 0;
      end

      // Lock the table for the last third, so that the ROUTE writes there get ERROR
      if (i == 100) begin
        op.address = ADDR_CONTROL;
        op.write = 1;
        op.size = 3'b010;
        op.wdata = 32'h1;
      end
      reg_access(op);
    end
    ahb_master.idle_permille = 0;
    if (REVISION >= 2) reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after the random accesses");
    rtr_log::info($sformatf("%0d transfers checked, %0d error responses", ahb_checker.transfers,
                            ahb_checker.error_responses));
  endtask

  // DR-6 and DR-8: reset in mid-packet, the first cycles after release, reset in mid-traffic
  task automatic test_reset();
    logic [31:0] value;
    int release_cycle;
    int seen;
    reset_router();
    set_route(3, 3);
    set_route(5, 2);

    rtr_log::info("input 2 owns output 3 VC 5 in mid-packet when reset is asserted");
    void'(send(2, 5, 3, 8));
    while (sender[2].slot_index[5] < 3) @(posedge clk);
    sender[2].enable = 0;
    wait_cycles(20);
    reset_garbage = 1;
    first_slot_port = 1;
    first_slot_vc = 0;
    reset_request = MIN_RESET_CYCLES;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
    release_cycle = reset_cycle0 + reset_length;
    begin
      rtr_ahb_op write = new(ADDR_ROUTE + 12'hC, 1, 32'h3);
      ahb_master.push(write);
      wait_until(release_cycle + 6);
      if (write.address_cycle != release_cycle) begin
        rtr_log::error($sformatf("first AHB write taken in cycle %0d after release, expected 0",
                                 write.address_cycle - release_cycle));
      end
      if (!write.done || write.end_cycle != release_cycle + 3 || write.error) begin
        rtr_log::error($sformatf("first AHB write after release ended in cycle %0d (error %0d), expected %0d",
                                 write.end_cycle - release_cycle, write.error, 3));
      end
    end
    wait_until(release_cycle + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 12);
    reset_garbage = 0;
    first_slot_port = -1;
    read_info();
    reg_expect(ADDR_ROUTE + 12'hC, 32'd3, "ROUTE[3] written in the first cycle after release");
    reg_expect(ADDR_ROUTE + 12'h14, 32'd7, "ROUTE[5] after reset");
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_DISCARDED + 12'(4 * p), (p == 1) ? 32'd1 : 32'd0,
                 $sformatf("DISCARDED[%0d] after slots during reset and one in the first accepted cycle", p));
    end
    seen = sender[1].credits_seen[0];
    rtr_log::info($sformatf("VC 0 of input 1 received %0d credits after the uncredited first slot", seen));
    if (seen < VC_RESERVE_RESET + 1 || seen > VC_RESERVE_RESET + 2) begin
      rtr_log::error($sformatf("VC 0 of input 1 received %0d credits, expected %0d or %0d", seen,
                               VC_RESERVE_RESET + 1, VC_RESERVE_RESET + 2));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!(p == 1 && v == 0) && sender[p].credits_seen[v] != VC_RESERVE_RESET + 1) begin
          rtr_log::error($sformatf("input %0d VC %0d: %0d credits after reset, expected %0d", p, v,
                                   sender[p].credits_seen[v], VC_RESERVE_RESET + 1));
        end
      end
    end

    // Charge the uncredited slot to the sender when the router gave its credit back
    if (seen == VC_RESERVE_RESET + 2) sender[1].slots_sent[0]++;

    rtr_log::info("another input, then the same one, on output 3 VC 5");
    void'(send(0, 5, 3, 4));
    void'(send(2, 5, 3, 6));
    void'(send(1, 5, 3, 1));
    wait_drain(1000, "output VC after reset");
    check_quiescent("mid-packet reset");

    rtr_log::info("reset in mid-traffic on every port");
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_vcs[p] = '1;
      stream_dest_count[p] = 0;
      for (int d = 0; d < NUM_PORTS; d++) add_stream_dest(p, d);
      stream_len_min[p] = 1;
      stream_len_max[p] = 8;
      stream_on[p] = 1;
    end
    wait_cycles(150 + rng.below(50));
    reset_garbage = 1;
    reset_router();
    reset_garbage = 0;
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_vcs[p] = '1;
      stream_on[p] = 1;
    end
    wait_cycles(300);
    stop_streams();
    wait_drain(3000, "traffic after a reset in mid-traffic");
    check_quiescent("mid-traffic reset");
  endtask

  // Long random traffic with random routes, sizes, VCs, back-pressure and register changes
  task automatic test_random();
    int reserve_sum;
    int dest;
    int value;
    logic [31:0] data;
    reset_router();
    for (int d = 0; d < ROUTE_ENTRIES; d++) begin
      value = rng.below(10);
      set_route(d, (value < 8) ? value % NUM_PORTS : 5 + rng.below(3));
    end
    for (int v = 0; v < NUM_VCS; v++) reg_write(ADDR_WEIGHT + 12'(4 * v), 32'(rng.below(9)));
    for (int v = 0; v < NUM_VCS; v++) reg_write(ADDR_AGE_LIMIT + 12'(4 * v), rng.chance(500) ? 32'd255 :
                                                32'(rng.range(20, 120)));
    set_threshold(rng.range(-3, 3));
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_vcs[p] = 8'(rng.range(1, 255));
      stream_dest_count[p] = 0;
      for (int d = 0; d < ROUTE_ENTRIES; d++) add_stream_dest(p, d);
      stream_len_min[p] = 1;
      stream_len_max[p] = 8;
      stream_on[p] = 1;
      sender[p].idle_permille = rng.below(300);
      receiver[p].jitter = rng.below(12);
    end
    for (int round = 0; round < 16; round++) begin
      int choice = rng.below(6);
      wait_cycles(150);
      for (int p = 0; p < NUM_PORTS; p++) begin
        receiver[p].hold = rng.chance(300) ? 8'(rng.below(256)) : 8'h00;
        if (rng.chance(300)) stream_vcs[p] = 8'(rng.range(1, 255));
      end
      case (choice)
        0: reg_write(ADDR_WEIGHT + 12'(4 * rng.below(8)), 32'(rng.below(9)));
        1: reg_write(ADDR_AGE_LIMIT + 12'(4 * rng.below(8)), 32'(rng.range(10, 255)));
        2: set_threshold(rng.range(-3, 3));
        3: begin
          value = rng.below(NUM_VCS);
          reserve_sum = model.reserve_sum() - model.vc_reserve[value];
          data = 32'(rng.below(30));
          set_reserve(value, int'(data), reserve_sum + int'(data) > model.depth - 8);
        end
        4: begin
          value = rng.below(NUM_CLASSES);
          reserve_sum = model.reserve_sum() - model.class_reserve[value];
          data = 32'(rng.below(12));
          reg_write(ADDR_CLASS_RESERVE + 12'(4 * value), data, reserve_sum + int'(data) > model.depth - 8);
        end
        default: begin
          dest = rng.below(ROUTE_ENTRIES);
          for (int p = 0; p < NUM_PORTS; p++) sender[p].freeze[dest] = 1;
          wait_cycles(12);
          set_route(dest, rng.below(8));
          wait_cycles(12);
          for (int p = 0; p < NUM_PORTS; p++) sender[p].freeze[dest] = 0;
        end
      endcase
    end
    stop_streams();
    for (int p = 0; p < NUM_PORTS; p++) begin
      receiver[p].hold = 8'h00;
      sender[p].idle_permille = 0;
    end
    wait_drain(6000, "random traffic");
    check_quiescent("random traffic");
    rtr_log::info($sformatf("latency %0d to %0d cycles over %0d slots", scoreboard.min_latency,
                            scoreboard.max_latency, scoreboard.latency_samples));
  endtask

  // Every output VC sends exactly as many slots as it holds credits, up to counts of 40
  task automatic test_output_credits();
    int given [NUM_VCS];
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) receiver[o].initial_credits[v] = 12 + 4 * v + o;
      receiver[o].manual_return = 1;
    end
    reset_router();
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);

    rtr_log::info("each output VC holds 12 to 44 credits and gets five slots more than that from the input below it");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        repeat (receiver[(p + 1) % NUM_PORTS].initial_credits[v] + 5) void'(send(p, v, (p + 1) % NUM_PORTS, 1));
      end
    end
    wait_senders_idle(1000, "output credits");
    wait_cycles(40);
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (receiver[o].received[v] != receiver[o].initial_credits[v]) begin
          rtr_log::error($sformatf("output %0d VC %0d sent %0d slots on %0d credits", o, v, receiver[o].received[v],
                                   receiver[o].initial_credits[v]));
        end
      end
    end

    rtr_log::info("five more credits on every output VC release the rest");
    for (int o = 0; o < NUM_PORTS; o++) for (int v = 0; v < NUM_VCS; v++) repeat (5) receiver[o].give(v);
    wait_drain(1000, "output credits");
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) receiver[o].initial_credits[v] = VC_RESERVE_RESET + 1;
      receiver[o].manual_return = 0;
    end
    check_quiescent("output credits");
  endtask

  // DR-2: one-slot packets at full rate on one VC, and a packet, a gap, a packet
  task automatic test_single();
    int start;
    reset_router();
    set_route(4, 4);
    set_route(3, 3);

    rtr_log::info("one-slot packets on VC 1 at full rate");
    scoreboard.required_latency = ZERO_LOAD_LATENCY;
    stream(0, 8'h02, 4, 1, 1);
    measure_rate(4, 40, 300, "one-slot packets");
    stop_streams();
    wait_drain(1000, "one-slot packets");

    rtr_log::info("a packet, a gap, then a packet, for gaps of 0 to 8 cycles");
    for (int length = 1; length <= 3; length++) begin
      for (int gap = 0; gap <= 8; gap++) begin
        start = cycle + 4;
        void'(send(1, 6, 3, length, start));
        void'(send(1, 6, 3, 1 + (gap % 2), start + length + gap));
        wait_cycles(length + gap + 20);
      end
    end
    wait_drain(1000, "packet, gap, packet");
    scoreboard.required_latency = -1;
    check_quiescent("single");

    test_output_credits();
  endtask

  // Slots of one packet seen at the pins of one output, whether the scoreboard expected them or not
  function automatic int slots_at(int sink, rtr_packet packet);
    int count = 0;
    for (int i = 0; i < raw_sink.size(); i++) begin
      if (raw_sink[i] != sink) continue;
      for (int j = 0; j < packet.length; j++) if (raw_data[i] == packet.slot[j]) count++;
    end
    return count;
  endfunction

  // Expect every slot of a packet at one output, or none of it anywhere
  task automatic expect_outcome(rtr_packet packet, int sink, string what);
    for (int o = 0; o < NUM_PORTS; o++) begin
      int want = (o == sink) ? packet.length : 0;
      if (slots_at(o, packet) != want) begin
        rtr_log::error($sformatf("%s: %0d slots of %s left output %0d, expected %0d", what, slots_at(o, packet),
                                 packet.describe(), o, want));
      end
    end
  endtask

  // A route write whose address phase is in cycle a, with tw headers at the pins in cycles a and a + 1
  // The header at the pins in cycle n is looked up in cycle n + 1 and the entry is new from cycle a + 2,
  // so the header of cycle a takes the old entry and the header of cycle a + 1 the new one.
  task automatic route_edge(int dest, int old_port, int new_port, string what);
    rtr_ahb_op write;
    rtr_packet early;
    rtr_packet late;
    int address_cycle;
    int discarded;
    logic [31:0] value;
    rtr_log::info($sformatf("%s: ROUTE[%0d] from %0d to %0d between tw headers one cycle apart", what, dest,
                            old_port, new_port));
    set_route(dest, old_port);
    reg_write(ADDR_DISCARDED + 12'h8, 32'h0);
    address_cycle = cycle + 20;
    ahb_master.hold_until = address_cycle;
    write = new(ADDR_ROUTE + 12'(4 * dest), 1, 32'(new_port));
    ahb_master.push(write);
    early = send(2, 0, dest, 4, address_cycle);
    late = send(2, 1, dest, 3, address_cycle + 1);
    raw_sink.delete();
    raw_data.delete();
    raw_log = 1;
    while (!write.done) @(posedge clk);
    wait_drain(1000, what);
    raw_log = 0;
    if (write.address_cycle != address_cycle || write.error) begin
      rtr_log::error($sformatf("%s: route write taken in cycle %0d (error %0d), planned for %0d", what,
                               write.address_cycle, write.error, address_cycle));
    end
    if (early.sent_cycle[0] != address_cycle || late.sent_cycle[0] != address_cycle + 1) begin
      rtr_log::error($sformatf("%s: headers sent in cycles %0d and %0d, planned for %0d and %0d", what,
                               early.sent_cycle[0], late.sent_cycle[0], address_cycle, address_cycle + 1));
    end

    // Outcomes by the specified rule, the bench model aside
    discarded = 0;
    if (old_port == PORT_TW && REVISION >= 1) begin
      expect_outcome(early, -1, $sformatf("%s, header in the address cycle", what));
      discarded += early.length;
    end else begin
      expect_outcome(early, old_port, $sformatf("%s, header in the address cycle", what));
    end
    if (new_port == PORT_TW && REVISION >= 1) begin
      expect_outcome(late, -1, $sformatf("%s, header one cycle later", what));
      discarded += late.length;
    end else begin
      expect_outcome(late, new_port, $sformatf("%s, header one cycle later", what));
    end
    reg_read(ADDR_DISCARDED + 12'h8, value);
    rtr_log::info($sformatf("%s: DISCARDED[2] reads %0d, expected %0d", what, value, discarded));
    if (int'(value) != discarded) begin
      rtr_log::error($sformatf("%s: DISCARDED[2] reads %0d, expected %0d", what, value, discarded));
    end
    model.discarded[2] = int'(value);
  endtask

  // REV1-1: a tw header routed back to tw, U-turns elsewhere, and route writes at the edge
  task automatic test_twin_loop();
    rtr_packet loops [$];
    int lengths [8] = '{1, 3, 1, 8, 2, 1, 5, 1};
    int loop_slots;
    int expected_cycle;
    int delay;
    int received_before;
    int sent_before;
    int window_start;
    logic [31:0] value;
    reset_router();
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    set_route(5, 3);
    if (REVISION >= 1) rtr_log::info($sformatf("revision %0d: a tw header with entry 2 is discarded", REVISION));
    else rtr_log::info($sformatf("revision %0d: a tw header with entry 2 is sent back out of tw", REVISION));

    // Credit of a discard owed at the RC edge n + 2 is at the pins in cycle n + 3, that of a
    // departure in cycle n + 5 as in the credit round trip
    delay = (REVISION >= 1) ? 3 : 5;
    rtr_log::info("tw packets to entry 2 on VC 4 while the other VCs of tw run to mc0 at full rate");
    scoreboard.required_latency = ZERO_LOAD_LATENCY;
    sender[2].log_credits = 1;
    received_before = receiver[2].total_received;
    stream(2, 8'hEF, 5, 1, 4);
    wait_cycles(40);
    window_start = cycle;
    sent_before = sender[2].total_sent;
    loop_slots = 0;
    for (int i = 0; i < 8; i++) begin
      loops.push_back(send(2, 4, 2, lengths[i], cycle + 10 + 30 * i));
      loop_slots += lengths[i];
    end
    wait_until(window_start + 300);
    if (sender[2].total_sent - sent_before != 300) begin
      rtr_log::error($sformatf("tw sent %0d slots in 300 cycles beside the loop packets, expected 300",
                               sender[2].total_sent - sent_before));
    end
    stop_streams();
    wait_drain(2000, "tw loop packets");
    scoreboard.required_latency = -1;
    sender[2].log_credits = 0;
    if (receiver[2].total_received - received_before != ((REVISION >= 1) ? 0 : loop_slots)) begin
      rtr_log::error($sformatf("%0d slots left tw, expected %0d", receiver[2].total_received - received_before,
                               (REVISION >= 1) ? 0 : loop_slots));
    end

    // One credit per loop slot on VC 4, each exactly in its cycle
    if (sender[2].credit_cycles[4].size() != loop_slots) begin
      rtr_log::error($sformatf("%0d credits returned on tw VC 4 for %0d loop slots", sender[2].credit_cycles[4].size(),
                               loop_slots));
    end else begin
      int index = 0;
      foreach (loops[i]) begin
        for (int j = 0; j < loops[i].length; j++) begin
          expected_cycle = loops[i].sent_cycle[j] + delay;
          if (sender[2].credit_cycles[4][index] != expected_cycle) begin
            rtr_log::error($sformatf("credit of slot %0d of %s in cycle %0d, expected %0d (%0d after the slot)", j,
                                     loops[i].describe(), sender[2].credit_cycles[4][index], expected_cycle, delay));
          end
          index++;
        end
      end
    end
    if (sender[2].out_credits(4) != VC_RESERVE_RESET + 1) begin
      rtr_log::error($sformatf("tw VC 4 holds %0d credits after the loop packets, expected %0d",
                               sender[2].out_credits(4), VC_RESERVE_RESET + 1));
    end
    reg_read(ADDR_DISCARDED + 12'h8, value);
    rtr_log::info($sformatf("DISCARDED[2] reads %0d after %0d loop slots", value, loop_slots));
    if (int'(value) != ((REVISION >= 1) ? loop_slots : 0)) begin
      rtr_log::error($sformatf("DISCARDED[2] reads %0d after %0d loop slots, expected %0d", value, loop_slots,
                               (REVISION >= 1) ? loop_slots : 0));
    end
    model.discarded[2] = int'(value);
    check_quiescent("tw loop packets");

    rtr_log::info("U-turns on ll0, ll1, mc0 and mc1");
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p == PORT_TW) continue;
      received_before = receiver[p].total_received;
      for (int v = 0; v < NUM_VCS; v += 3) begin
        void'(send(p, v, p, 1));
        void'(send(p, v, p, 6));
      end
      wait_drain(1000, "U-turns");
      if (receiver[p].total_received - received_before != 21) begin
        rtr_log::error($sformatf("port %0d: %0d slots of its own U-turns left it, expected 21", p,
                                 receiver[p].total_received - received_before));
      end
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 32'h0, $sformatf("DISCARDED[%0d] after U-turns", p));
    end

    route_edge(7, 3, PORT_TW, "entry made 2");
    route_edge(7, PORT_TW, 3, "entry changed from 2");
    check_quiescent("twin loop");
  endtask

  // Every register against its reset value, ROUTE against routes and CONTROL against locked
  task automatic check_map(int routes [ROUTE_ENTRIES], bit locked, string what);
    for (int d = 0; d < ROUTE_ENTRIES; d++) begin
      reg_expect(ADDR_ROUTE + 12'(4 * d), 32'(routes[d]), $sformatf("%s: ROUTE[%0d]", what, d));
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      reg_expect(ADDR_WEIGHT + 12'(4 * v), WEIGHT_RESET, $sformatf("%s: WEIGHT[%0d]", what, v));
      reg_expect(ADDR_AGE_LIMIT + 12'(4 * v), AGE_LIMIT_RESET, $sformatf("%s: AGE_LIMIT[%0d]", what, v));
      reg_expect(ADDR_VC_RESERVE + 12'(4 * v), VC_RESERVE_RESET, $sformatf("%s: VC_RESERVE[%0d]", what, v));
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_expect(ADDR_CLASS_RESERVE + 12'(4 * c), CLASS_RESERVE_RESET, $sformatf("%s: CLASS_RESERVE[%0d]", what, c));
    end
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, $sformatf("%s: THRESHOLD", what));
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_OCCUPANCY + 12'(4 * p), 32'h0, $sformatf("%s: OCCUPANCY[%0d]", what, p));
      reg_expect(ADDR_STARVED + 12'(4 * p), 32'h0, $sformatf("%s: STARVED[%0d]", what, p));
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 32'(model.discarded[p]), $sformatf("%s: DISCARDED[%0d]", what, p));
    end
    reg_expect(ADDR_INFO, {16'h0, 8'(REVISION), 8'(BUFFER_DEPTH)}, $sformatf("%s: INFO", what));
    reg_expect(ADDR_CONTROL, 32'(locked), $sformatf("%s: CONTROL", what));
  endtask

  // One packet from every input to dest, each expected at sink alone
  task automatic route_traffic(int dest, int sink, string what);
    rtr_packet packets [$];
    raw_sink.delete();
    raw_data.delete();
    raw_log = 1;
    for (int p = 0; p < NUM_PORTS; p++) packets.push_back(send(p, (p + dest) % NUM_VCS, dest, 1 + p % 3));
    wait_drain(1000, what);
    raw_log = 0;
    foreach (packets[i]) begin
      expect_outcome(packets[i], (packets[i].source == PORT_TW && sink == PORT_TW && REVISION >= 1) ? -1 : sink,
                     $sformatf("%s, destination %0d", what, dest));
    end
  endtask

  // CONTROL accesses that get ERROR at every revision: sizes, unaligned and neighboring addresses
  task automatic control_errors();
    rtr_ahb_op op;
    logic [31:0] value;
    logic [11:0] neighbors [10] = '{12'h1E8, 12'h1EC, 12'h1F0, 12'h1F4, 12'h1F8, 12'h1FC, 12'h3E4, 12'h5E4, 12'h9E4,
                                    12'hDE4};
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      op = new(ADDR_CONTROL, 1, 32'hFFFF_FFFF, 3'(size));
      reg_access(op);
      if (!op.error) rtr_log::error($sformatf("CONTROL write with hsize %0d got OKAY", size));
      op = new(ADDR_CONTROL, 0, 32'h0, 3'(size));
      reg_access(op);
      if (!op.error) rtr_log::error($sformatf("CONTROL read with hsize %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_CONTROL + 12'(offset), 32'hFFFF_FFFF, 1);
      reg_read(ADDR_CONTROL + 12'(offset), value, 1);
    end

    // Byte at 0x1E5 and halfword at 0x1E6, both aligned to their own size
    op = new(ADDR_CONTROL + 12'h1, 1, 32'hFFFF_FFFF, 3'b000);
    reg_access(op);
    if (!op.error) rtr_log::error("CONTROL byte write at 0x1E5 got OKAY");
    op = new(ADDR_CONTROL + 12'h2, 1, 32'hFFFF_FFFF, 3'b001);
    reg_access(op);
    if (!op.error) rtr_log::error("CONTROL halfword write at 0x1E6 got OKAY");
    foreach (neighbors[i]) begin
      reg_write(neighbors[i], 32'hFFFF_FFFF, 1);
      reg_read(neighbors[i], value, 1);
    end
  endtask

  // CONTROL write of 1 and a ROUTE write in the very next address phase
  task automatic lock_back_to_back(int dest, int old_port, int new_port);
    rtr_ahb_op control = new(ADDR_CONTROL, 1, 32'h1);
    rtr_ahb_op write = new(ADDR_ROUTE + 12'(4 * dest), 1, 32'(new_port));
    bit locks = REVISION >= 2;
    int start = cycle;
    int gap;
    ahb_master.push(control);
    ahb_master.push(write);
    while (!write.done && cycle - start < 100) @(posedge clk);

    // An ERROR takes two cycles, so the next address phase comes one cycle later
    gap = locks ? 2 : 3;
    if (control.error != !locks) begin
      rtr_log::error($sformatf("CONTROL write of 1: %s, expected %s", control.error ? "ERROR" : "OKAY",
                               locks ? "OKAY" : "ERROR"));
    end
    if (write.address_cycle != control.address_cycle + gap) begin
      rtr_log::error($sformatf("ROUTE[%0d] write taken %0d cycles after the CONTROL write, expected %0d", dest,
                               write.address_cycle - control.address_cycle, gap));
    end
    if (!write.done || write.error != locks || write.end_cycle != write.address_cycle + (locks ? 3 : 2)) begin
      rtr_log::error($sformatf("ROUTE[%0d] write right after the CONTROL write: %s ending %0d cycles after its address phase, expected %s after %0d",
                               dest, write.error ? "ERROR" : "OKAY", write.end_cycle - write.address_cycle,
                               locks ? "ERROR" : "OKAY", locks ? 3 : 2));
    end
    reg_expect(ADDR_ROUTE + 12'(4 * dest), 32'(locks ? old_port : new_port),
               $sformatf("ROUTE[%0d] after a write right behind the CONTROL write", dest));
  endtask

  // A refused ROUTE write, with headers for its entry at the pins from three cycles before its address phase to six after
  task automatic refused_route_write(int dest, int old_port, int new_port);
    rtr_ahb_op write;
    rtr_packet packets [$];
    int planned [$];
    int address_cycle;
    string what = $sformatf("refused ROUTE[%0d] write of %0d", dest, new_port);
    rtr_log::info($sformatf("%s while headers for entry %0d arrive", what, dest));
    address_cycle = cycle + 20;
    ahb_master.hold_until = address_cycle;
    write = new(ADDR_ROUTE + 12'(4 * dest), 1, 32'(new_port));
    ahb_master.push(write);
    for (int offset = -2; offset <= 6; offset++) begin
      packets.push_back(send(1, (offset + 2) % NUM_VCS, dest, 1, address_cycle + offset));
      planned.push_back(address_cycle + offset);
    end
    packets.push_back(send(0, 3, dest, 8, address_cycle - 3));
    planned.push_back(address_cycle - 3);
    packets.push_back(send(4, 5, dest, 3, address_cycle + 2));
    planned.push_back(address_cycle + 2);
    raw_sink.delete();
    raw_data.delete();
    raw_log = 1;
    while (!write.done) @(posedge clk);
    wait_drain(1000, what);
    raw_log = 0;

    if (write.address_cycle != address_cycle || !write.error || write.end_cycle != address_cycle + 3) begin
      rtr_log::error($sformatf("%s: taken in cycle %0d, %s in cycle %0d; planned for %0d, ERROR in %0d", what,
                               write.address_cycle, write.error ? "ERROR" : "OKAY", write.end_cycle, address_cycle,
                               address_cycle + 3));
    end
    foreach (packets[i]) begin
      if (packets[i].sent_cycle[0] != planned[i]) begin
        rtr_log::error($sformatf("%s: header of %s sent in cycle %0d, planned for %0d", what, packets[i].describe(),
                                 packets[i].sent_cycle[0], planned[i]));
      end
      expect_outcome(packets[i], old_port, what);
    end
    reg_expect(ADDR_ROUTE + 12'(4 * dest), 32'(old_port), $sformatf("ROUTE[%0d] after the %s", dest, what));
  endtask

  // Writes to every other register while the table is locked, errors included
  task automatic other_registers_locked();
    logic [31:0] value;
    rtr_log::info("WEIGHT, AGE_LIMIT, reserves and THRESHOLD written while locked");
    for (int v = 0; v < NUM_VCS; v++) begin
      reg_write(ADDR_WEIGHT + 12'(4 * v), 32'(v + 2));
      reg_expect(ADDR_WEIGHT + 12'(4 * v), 32'(v + 2), "WEIGHT written while locked");
      reg_write(ADDR_AGE_LIMIT + 12'(4 * v), 32'(100 + v));
      reg_expect(ADDR_AGE_LIMIT + 12'(4 * v), 32'(100 + v), "AGE_LIMIT written while locked");
      set_reserve(v, VC_RESERVE_RESET - 1);
      reg_expect(ADDR_VC_RESERVE + 12'(4 * v), 32'(VC_RESERVE_RESET - 1), "VC_RESERVE written while locked");
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_write(ADDR_CLASS_RESERVE + 12'(4 * c), 32'h1);
      reg_expect(ADDR_CLASS_RESERVE + 12'(4 * c), 32'h1, "CLASS_RESERVE written while locked");
    end
    set_threshold(3);
    reg_expect(ADDR_THRESHOLD, 32'd3, "THRESHOLD written while locked");

    // Errors that have nothing to do with the lock stay errors
    set_reserve(0, 127, 1);
    reg_write(ADDR_CLASS_RESERVE, 32'd9, 1);
    reg_write(ADDR_THRESHOLD, 32'h4, 1);
    reg_write(ADDR_INFO, 32'h1, 1);
    reg_write(ADDR_OCCUPANCY, 32'h1, 1);
    reg_expect(ADDR_VC_RESERVE, 32'(VC_RESERVE_RESET - 1), "VC_RESERVE[0] after a refused write while locked");
    reg_expect(ADDR_CLASS_RESERVE, 32'h1, "CLASS_RESERVE[0] after a refused write while locked");
    reg_expect(ADDR_THRESHOLD, 32'd3, "THRESHOLD after a refused write while locked");

    // Heads past the limit 0 at a held output, and two unrouted slots from every input
    rtr_log::info("STARVED and DISCARDED cleared while locked");
    reg_write(ADDR_AGE_LIMIT, 32'h0);
    receiver[3].hold = 8'h01;
    for (int i = 0; i < 24; i++) void'(send(0, 0, 0, 1));
    for (int p = 0; p < NUM_PORTS; p++) void'(send(p, 6, 5, 2));
    wait_cycles(60);
    receiver[3].hold = 8'h00;
    wait_drain(1000, "counters while locked");
    reg_write(ADDR_AGE_LIMIT, 32'd255);
    reg_read(ADDR_STARVED, value);
    rtr_log::info($sformatf("STARVED[0] reads %0d", value));
    if (value == 0) rtr_log::error("STARVED[0] reads 0 after heads waited past the limit 0");
    reg_write(ADDR_STARVED, 32'h0);
    reg_expect(ADDR_STARVED, 32'h0, "STARVED[0] cleared while locked");
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 32'd2, $sformatf("DISCARDED[%0d] before the clear", p));
      reg_write(ADDR_DISCARDED + 12'(4 * p), 32'hFFFF_FFFF);
      reg_expect(ADDR_DISCARDED + 12'(4 * p), 32'h0, $sformatf("DISCARDED[%0d] cleared while locked", p));
    end
  endtask

  // Route-table lock from revision 2; before it 0x1E4 is unmapped
  task automatic test_route_lock();
    int routes [ROUTE_ENTRIES];
    int release_cycle;
    rtr_ahb_op control;
    rtr_ahb_op write;
    logic [31:0] value;
    reset_router();
    for (int d = 0; d < ROUTE_ENTRIES; d++) routes[d] = ROUTE_RESET;

    if (REVISION < 2) begin
      rtr_log::info($sformatf("revision %0d: 0x1E4 is unmapped and ROUTE writes behind it are applied", REVISION));
      reg_read(ADDR_CONTROL, value, 1);
      reg_write(ADDR_CONTROL, 32'h1, 1);
      control_errors();
      lock_back_to_back(0, ROUTE_RESET, 3);
      set_route(63, 4);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 1);
      set_route(0, 1);
      reg_expect(ADDR_ROUTE, 32'h1, "ROUTE[0] after a write to 0x1E4");
      route_traffic(0, 1, "revision below 2");
      route_traffic(63, 4, "revision below 2");
      check_quiescent("route lock");
      return;
    end

    rtr_log::info("every register at its reset value after reset, CONTROL 0 and INFO at revision 2");
    check_map(routes, 0, "after reset");

    rtr_log::info("CONTROL reads and writes with bit 0 clear leave it 0");
    repeat (8) reg_expect(ADDR_CONTROL, 32'h0, "CONTROL before any write");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes with bit 0 clear");

    rtr_log::info("CONTROL accesses of 8 and 16 bits, unaligned, or at neighboring addresses get ERROR");
    control_errors();
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after accesses with ERROR");

    rtr_log::info("ROUTE writes applied while unlocked, with ROUTE[57] at 0x0E4");
    set_route(0, 3);
    set_route(63, 4);
    set_route(57, 1);
    routes[0] = 3;
    routes[63] = 4;
    routes[57] = 1;
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after ROUTE writes");
    route_traffic(0, 3, "unlocked");
    route_traffic(63, 4, "unlocked");

    rtr_log::info("CONTROL write of 1, then a ROUTE write back to back");
    lock_back_to_back(0, 3, 1);
    repeat (8) reg_expect(ADDR_CONTROL, 32'h1, "CONTROL with the lock set");
    check_map(routes, 1, "locked");

    rtr_log::info("ROUTE writes to both ends of the table refused in mid-traffic");
    refused_route_write(0, 3, 1);
    refused_route_write(63, 4, 7);
    route_traffic(0, 3, "after the refused writes");
    route_traffic(63, 4, "after the refused writes");
    other_registers_locked();

    rtr_log::info("CONTROL writes with bit 0 clear leave the lock set");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a write of 0");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a write of 0xFFFFFFFE");
    reg_write(ADDR_ROUTE, 32'h2, 1);
    reg_write(ADDR_ROUTE + 12'hFC, 32'h0, 1);
    reg_expect(ADDR_ROUTE, 32'h3, "ROUTE[0] after a write refused behind CONTROL writes of 0");
    reg_expect(ADDR_ROUTE + 12'hFC, 32'h4, "ROUTE[63] after a write refused behind CONTROL writes of 0");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a second write of 1");
    check_quiescent("route lock");

    rtr_log::info("reset clears the lock, and ROUTE writes are applied again");
    reset_router();
    for (int d = 0; d < ROUTE_ENTRIES; d++) routes[d] = ROUTE_RESET;
    check_map(routes, 0, "after reset with the lock set");
    set_route(0, 1);
    set_route(63, 0);
    reg_expect(ADDR_ROUTE, 32'h1, "ROUTE[0] written after reset");
    reg_expect(ADDR_ROUTE + 12'hFC, 32'h0, "ROUTE[63] written after reset");
    route_traffic(0, 1, "after reset");
    route_traffic(63, 0, "after reset");

    // A write in the first cycle after release waits out the internal reset, so it must still set the lock
    rtr_log::info("CONTROL write taken in the first cycle after release, then a ROUTE write");
    reset_request = MIN_RESET_CYCLES;
    @(posedge clk);
    while (reset_request != 0) @(posedge clk);
    release_cycle = reset_cycle0 + reset_length;
    control = new(ADDR_CONTROL, 1, 32'h1);
    write = new(ADDR_ROUTE + 12'hFC, 1, 32'h3);
    ahb_master.push(control);
    ahb_master.push(write);
    wait_until(release_cycle + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 12);
    if (control.address_cycle != release_cycle || control.end_cycle != release_cycle + 3 || control.error) begin
      rtr_log::error($sformatf("CONTROL write after release taken in cycle %0d, ended in %0d (error %0d), expected 0 and 3",
                               control.address_cycle - release_cycle, control.end_cycle - release_cycle,
                               control.error));
    end
    if (!write.done || !write.error || write.address_cycle != control.end_cycle) begin
      rtr_log::error($sformatf("ROUTE[63] write behind it taken in cycle %0d after release, %s, expected ERROR from cycle 3",
                               write.address_cycle - release_cycle, write.error ? "ERROR" : "OKAY"));
    end
    read_info();
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL written in the first cycle after release");
    reg_expect(ADDR_ROUTE + 12'hFC, ROUTE_RESET, "ROUTE[63] after a refused write behind it");
    check_quiescent("route lock after reset");
  endtask

  function automatic bit outputs_sending();
    for (int p = 0; p < NUM_PORTS; p++) if (receiver[p].last_slot_cycle != cycle) return 0;
    return 1;
  endfunction

  // Network ports: tx_eop, tx_vc and tx_data stay 0 while tx_valid is 0, through resets in mid-traffic
  task automatic test_reset_sideband();
    int traffic;
    int start;
    int breaks;
    int rounds = 6;
    idle_fields_in_reset = 1;
    reset_router();
    for (int round = 0; round < rounds; round++) begin
      traffic = (round == 0) ? 300 : rng.range(150, 450);
      for (int d = 0; d < ROUTE_ENTRIES; d++) set_route(d, rng.below(NUM_PORTS));
      for (int p = 0; p < NUM_PORTS; p++) begin
        stream_vcs[p] = 8'hFF;
        stream_dest_count[p] = 0;
        for (int d = 0; d < ROUTE_ENTRIES; d++) add_stream_dest(p, d);
        stream_len_min[p] = 1;
        stream_len_max[p] = 6;
        stream_on[p] = 1;
      end
      rtr_log::info($sformatf("round %0d: random traffic on every input for %0d cycles, then rst_n low for %0d",
                              round, traffic, MIN_RESET_CYCLES));
      wait_cycles(traffic);

      // Reset right after a cycle in which every output sent a slot, so that each has grants in flight
      start = cycle;
      while (!outputs_sending() && cycle - start < 200) @(posedge clk);
      if (!outputs_sending()) begin
        rtr_log::error($sformatf("round %0d: no cycle in 200 with every output sending", round));
      end
      breaks = idle_fields_breaks;
      reset_garbage = round % 2;
      reset_router();
      reset_garbage = 0;
      rtr_log::info($sformatf("round %0d: rst_n low from cycle %0d, %0d port-cycles with tx fields set while tx_valid is 0",
                              round, reset_cycle0, idle_fields_breaks - breaks));
    end
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int p = 0; p < NUM_PORTS; p++) void'(send(p, p, (p + 1) % NUM_PORTS, 3));
    wait_drain(1000, "traffic after the last reset");
    check_quiescent("reset sideband");
  endtask

  // A WEIGHT write applied on the edge that grants a VC's first slot after idle
  // The slot at ll0 in cycle n leaves in cycle n + 7, so it is granted at edge n + 4, where a write whose
  // address phase is in cycle n + 2 is applied.
  task automatic weight_edge(int sink, int old_weight, int new_weight);
    rtr_ahb_op write;
    rtr_packet packet;
    int start;
    int partner = (new_weight > 1) ? 1 : 3;
    string what = $sformatf("output %0d, WEIGHT[2] from %0d to %0d", sink, old_weight, new_weight);
    reg_write(ADDR_WEIGHT + 12'h8, 32'(old_weight));
    reg_write(ADDR_WEIGHT + 12'h14, 32'(partner));
    wait_drain(1000, what);

    // Idle output for 20 cycles, then the slot and the write
    start = cycle + 20;
    rtr_log::info($sformatf("%s: slot on VC 2 at ll0 in cycle %0d, write address phase in cycle %0d, grant and write at edge %0d",
                            what, start, start + 2, start + 4));
    ahb_master.hold_until = start + 2;
    write = new(ADDR_WEIGHT + 12'h8, 1, 32'(new_weight));
    ahb_master.push(write);
    scoreboard.required_latency = ZERO_LOAD_LATENCY;
    packet = send(0, 2, sink, 1, start);
    while (!write.done) @(posedge clk);
    wait_drain(1000, what);
    scoreboard.required_latency = -1;
    if (packet.sent_cycle[0] != start || write.address_cycle != start + 2 || write.error) begin
      rtr_log::error($sformatf("%s: slot sent in cycle %0d and write taken in cycle %0d (error %0d), planned for %0d and %0d",
                               what, packet.sent_cycle[0], write.address_cycle, write.error, start, start + 2));
    end
    reg_expect(ADDR_WEIGHT + 12'h8, 32'(new_weight), $sformatf("%s: WEIGHT[2]", what));

    // Runs of VC 2 with its new weight against VC 5 under backlog
    dwrr_backlog((sink + 1) % NUM_PORTS, 2, new_weight, (sink + 2) % NUM_PORTS, 5, partner, 1, sink, 25,
                 $sformatf("%s, then VC 2 and VC 5 at %0d:%0d", what, new_weight, partner));
  endtask

  // Changes in mid-traffic: WEIGHT written on the grant edge of every output, from above 1 to 1 or 0 and others
  task automatic test_weight_edge();
    int old_weights [8] = '{4, 4, 2, 9, 1, 4, 0, 1};
    int new_weights [8] = '{1, 0, 1, 0, 4, 2, 1, 0};
    reset_router();
    for (int d = 0; d < NUM_PORTS; d++) set_route(d, d);
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < 8; i++) weight_edge(o, old_weights[i], new_weights[i]);
    end
    check_quiescent("weight edge");
  endtask

  // Take the runs of the faults that revision 3 mends into the dwrr and reset runs
  // The bench allows twelve runs, so these two ride on runs that exist. Earlier revisions keep
  // both faults, so there they run only when named alone.
  task automatic weight_edge_from_revision_3();
    if (REVISION >= 3) test_weight_edge();
    else rtr_log::info($sformatf("revision %0d keeps the weight-edge fault, so weight_edge is left out", REVISION));
  endtask

  task automatic reset_sideband_from_revision_3();
    if (REVISION >= 3) test_reset_sideband();
    else rtr_log::info($sformatf("revision %0d keeps the reset sideband fault, so reset_sideband is left out", REVISION));
  endtask

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_vc[p] = 3'd0;
      rx_data[p] = '0;
      tx_credit[p] = 8'h00;
      stream_on[p] = 0;
      stream_vcs[p] = '0;
      stream_dest_count[p] = 0;
      stream_len_min[p] = 1;
      stream_len_max[p] = 1;
      hold_after_reset[p] = 8'h00;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rtr_log::test_name = test_name;
    rng = new(longint'(seed));
    model = new(BUFFER_DEPTH);
    scoreboard = new(NUM_PORTS, NUM_PORTS);
    for (int p = 0; p < NUM_PORTS; p++) begin
      sender[p] = new(p, p, rng, scoreboard, model);
      receiver[p] = new(p, rng, scoreboard);
      admission[p] = new(BUFFER_DEPTH);
    end
    ahb_master = new(rng);
    ahb_checker = new(model);
    @(posedge clk);
    started = 1;
    rtr_log::info($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "dwrr": begin
        test_dwrr();
        weight_edge_from_revision_3();
      end
      "age": test_age();
      "admission": test_admission();
      "discard": test_discard();
      "ahb": test_ahb();
      "reset": begin
        test_reset();
        reset_sideband_from_revision_3();
      end
      "random": test_random();
      "single": test_single();
      "twin_loop": test_twin_loop();
      "route_lock": test_route_lock();
      "reset_sideband": test_reset_sideband();
      "weight_edge": test_weight_edge();
      default: rtr_log::error($sformatf("unknown run %s", test_name));
    endcase
    rtr_log::info($sformatf("done after %0d cycles", cycle));
    rtr_log::finish();
  end

endmodule
