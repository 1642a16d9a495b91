// Two fabric routers joined through their twin ports

`timescale 1ns / 1ps

`include "tb/rtr_tb_pkg.sv"

module twin_tb;

  import rtr_ref_model_pkg::*;
  import rtr_tb_pkg::*;

  localparam int NUM_ROUTERS = 2;
  localparam int NUM_ENDPOINTS = 8;
  localparam int PORT_TWIN = 2;

  // Endpoints 4r to 4r+3 of router r sit on ll0, ll1, mc0 and mc1
  localparam int LOCAL_PORT [4] = '{0, 1, 3, 4};

  // Clock, resets and test pins
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n [NUM_ROUTERS];
  logic [15:0] scan_out [NUM_ROUTERS];

  // Network pins of the local ports by router and port index
  logic rx_valid [NUM_ROUTERS][NUM_PORTS];
  logic rx_eop [NUM_ROUTERS][NUM_PORTS];
  logic [2:0] rx_vc [NUM_ROUTERS][NUM_PORTS];
  logic [127:0] rx_data [NUM_ROUTERS][NUM_PORTS];
  logic [7:0] rx_credit [NUM_ROUTERS][NUM_PORTS];
  logic tx_valid [NUM_ROUTERS][NUM_PORTS];
  logic tx_eop [NUM_ROUTERS][NUM_PORTS];
  logic [2:0] tx_vc [NUM_ROUTERS][NUM_PORTS];
  logic [127:0] tx_data [NUM_ROUTERS][NUM_PORTS];
  logic [7:0] tx_credit [NUM_ROUTERS][NUM_PORTS];

  // Twin link, by the router that drives it
  logic link_valid [NUM_ROUTERS];
  logic link_eop [NUM_ROUTERS];
  logic [2:0] link_vc [NUM_ROUTERS];
  logic [127:0] link_data [NUM_ROUTERS];
  logic [7:0] link_credit [NUM_ROUTERS];

  // AHB-Lite pins by router
  logic ahb_hsel [NUM_ROUTERS];
  logic [11:0] ahb_haddr [NUM_ROUTERS];
  logic [1:0] ahb_htrans [NUM_ROUTERS];
  logic ahb_hwrite [NUM_ROUTERS];
  logic [2:0] ahb_hsize [NUM_ROUTERS];
  logic [31:0] ahb_hwdata [NUM_ROUTERS];
  logic ahb_hready [NUM_ROUTERS];
  logic [31:0] ahb_hrdata [NUM_ROUTERS];
  logic ahb_hreadyout [NUM_ROUTERS];
  logic ahb_hresp [NUM_ROUTERS];

  for (genvar r = 0; r < NUM_ROUTERS; r++) begin : g_router
    fabric_router u_router (
      .clk(clk),
      .rst_n(rst_n[r]),
      .scan_clk(1'b0),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'h0),
      .scan_out(scan_out[r]),
      .ll0_rx_valid(rx_valid[r][0]),
      .ll0_rx_eop(rx_eop[r][0]),
      .ll0_rx_vc(rx_vc[r][0]),
      .ll0_rx_data(rx_data[r][0]),
      .ll0_rx_credit(rx_credit[r][0]),
      .ll0_tx_valid(tx_valid[r][0]),
      .ll0_tx_eop(tx_eop[r][0]),
      .ll0_tx_vc(tx_vc[r][0]),
      .ll0_tx_data(tx_data[r][0]),
      .ll0_tx_credit(tx_credit[r][0]),
      .ll1_rx_valid(rx_valid[r][1]),
      .ll1_rx_eop(rx_eop[r][1]),
      .ll1_rx_vc(rx_vc[r][1]),
      .ll1_rx_data(rx_data[r][1]),
      .ll1_rx_credit(rx_credit[r][1]),
      .ll1_tx_valid(tx_valid[r][1]),
      .ll1_tx_eop(tx_eop[r][1]),
      .ll1_tx_vc(tx_vc[r][1]),
      .ll1_tx_data(tx_data[r][1]),
      .ll1_tx_credit(tx_credit[r][1]),
      .tw_rx_valid(link_valid[1 - r]),
      .tw_rx_eop(link_eop[1 - r]),
      .tw_rx_vc(link_vc[1 - r]),
      .tw_rx_data(link_data[1 - r]),
      .tw_rx_credit(link_credit[r]),
      .tw_tx_valid(link_valid[r]),
      .tw_tx_eop(link_eop[r]),
      .tw_tx_vc(link_vc[r]),
      .tw_tx_data(link_data[r]),
      .tw_tx_credit(link_credit[1 - r]),
      .mc0_rx_valid(rx_valid[r][3]),
      .mc0_rx_eop(rx_eop[r][3]),
      .mc0_rx_vc(rx_vc[r][3]),
      .mc0_rx_data(rx_data[r][3]),
      .mc0_rx_credit(rx_credit[r][3]),
      .mc0_tx_valid(tx_valid[r][3]),
      .mc0_tx_eop(tx_eop[r][3]),
      .mc0_tx_vc(tx_vc[r][3]),
      .mc0_tx_data(tx_data[r][3]),
      .mc0_tx_credit(tx_credit[r][3]),
      .mc1_rx_valid(rx_valid[r][4]),
      .mc1_rx_eop(rx_eop[r][4]),
      .mc1_rx_vc(rx_vc[r][4]),
      .mc1_rx_data(rx_data[r][4]),
      .mc1_rx_credit(rx_credit[r][4]),
      .mc1_tx_valid(tx_valid[r][4]),
      .mc1_tx_eop(tx_eop[r][4]),
      .mc1_tx_vc(tx_vc[r][4]),
      .mc1_tx_data(tx_data[r][4]),
      .mc1_tx_credit(tx_credit[r][4]),
      .ahb_hsel(ahb_hsel[r]),
      .ahb_haddr(ahb_haddr[r]),
      .ahb_htrans(ahb_htrans[r]),
      .ahb_hwrite(ahb_hwrite[r]),
      .ahb_hsize(ahb_hsize[r]),
      .ahb_hwdata(ahb_hwdata[r]),
      .ahb_hready(ahb_hready[r]),
      .ahb_hrdata(ahb_hrdata[r]),
      .ahb_hreadyout(ahb_hreadyout[r]),
      .ahb_hresp(ahb_hresp[r])
    );
  end

  // Bench state
  string test_name = "crossing";
  int seed = 1;
  int cycle = 0;
  bit started = 0;
  int watchdog_cycles = 40000;
  rtr_random rng;
  rtr_scoreboard scoreboard;
  rtr_ref_model model [NUM_ROUTERS];
  rtr_admission_model admission [NUM_ROUTERS];
  rtr_sender source [NUM_ENDPOINTS];
  rtr_receiver sink [NUM_ENDPOINTS];
  rtr_media media [NUM_ENDPOINTS];
  rtr_ahb_master ahb_master [NUM_ROUTERS];
  rtr_ahb_checker ahb_checker [NUM_ROUTERS];

  // Reset episodes: each router asserts at its own cycle for its own length
  bit episode_pending = 0;
  int assert_at [NUM_ROUTERS];
  int assert_length [NUM_ROUTERS];
  bit in_reset [NUM_ROUTERS];
  bit reset_seen [NUM_ROUTERS];
  int reset_cycle0 [NUM_ROUTERS];
  int reset_length [NUM_ROUTERS];
  int release_cycle [NUM_ROUTERS];
  int planned_release [NUM_ROUTERS];
  bit [NUM_VCS-1:0] hold_after_reset [NUM_ENDPOINTS];
  bit respond_after_reset [NUM_ENDPOINTS];

  // Transmit fields while valid is 0, checked from each router's first reset on
  bit idle_fields_armed [NUM_ROUTERS];
  bit idle_fields_in_reset = REVISION >= 3;

  // Link monitor per direction d: slots from router d, credits from router 1-d
  int link_slots [NUM_ROUTERS][NUM_VCS];
  int link_credits [NUM_ROUTERS][NUM_VCS];
  int link_last_activity = 0;

  // Read requests
  bit requests_on = 0;
  // Fixed lists, because Verilator mishandles module-level arrays of queues
  int request_targets [NUM_ENDPOINTS][NUM_ENDPOINTS];
  int request_target_count [NUM_ENDPOINTS];
  int last_response_cycle = 0;
  int request_tag = 0;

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

  function automatic int router_of(int endpoint);
    return endpoint / 4;
  endfunction

  function automatic int port_of(int endpoint);
    return LOCAL_PORT[endpoint % 4];
  endfunction

  // Planned release of the current episode, so that a router still running before its own assertion counts as reset
  function automatic bit running(int r);
    return !episode_pending && reset_seen[r] && cycle > planned_release[r] + RESET_STAGES;
  endfunction

  task automatic step();
    bit valid;
    bit eop;
    logic [2:0] vc;
    logic [127:0] data;
    int r;
    int p;
    if (!started) return;
    cycle++;
    rtr_log::cycle = cycle;
    if (cycle > watchdog_cycles) begin
      rtr_log::error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      rtr_log::finish();
    end

    control_resets();
    for (int i = 0; i < NUM_ROUTERS; i++) check_reset_pins(i);
    for (int i = 0; i < NUM_ROUTERS; i++) check_idle_fields(i);
    monitor_link();

    // Observe local outputs and credits
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      r = router_of(e);
      p = port_of(e);
      sink[e].active = running(r);
      if (media[e] != null) begin
        media[e].observe(cycle, tx_valid[r][p] === 1'b1, tx_eop[r][p], tx_vc[r][p], tx_data[r][p]);
      end else begin
        sink[e].observe(cycle, tx_valid[r][p] === 1'b1, tx_eop[r][p], tx_vc[r][p], tx_data[r][p]);
        if (sink[e].packets_received > 0 && sink[e].last_slot_cycle == cycle && tx_eop[r][p]) begin
          last_response_cycle = cycle;
        end
      end
      if (running(r)) source[e].observe_credit(cycle, rx_credit[r][p]);
    end

    // AHB masters and checkers
    for (int i = 0; i < NUM_ROUTERS; i++) begin
      ahb_master[i].step(cycle, ahb_hreadyout[i], ahb_hresp[i], ahb_hrdata[i]);
      ahb_hsel[i] = ahb_master[i].hsel;
      ahb_haddr[i] = ahb_master[i].haddr;
      ahb_htrans[i] = ahb_master[i].htrans;
      ahb_hwrite[i] = ahb_master[i].hwrite;
      ahb_hsize[i] = ahb_master[i].hsize;
      ahb_hwdata[i] = ahb_master[i].hwdata;
      ahb_hready[i] = ahb_hreadyout[i];
      ahb_checker[i].step(cycle, ahb_hsel[i], ahb_haddr[i], ahb_htrans[i], ahb_hwrite[i], ahb_hsize[i],
                          ahb_hwdata[i], ahb_hready[i], ahb_hreadyout[i], ahb_hresp[i], ahb_hrdata[i]);
    end

    // Drive local inputs and credits
    refill_requests();
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      r = router_of(e);
      p = port_of(e);
      if (media[e] != null) media[e].step(cycle);
      if (!running(r)) begin
        rx_valid[r][p] = 1'b0;
        rx_eop[r][p] = 1'b0;
        rx_vc[r][p] = 3'd0;
        rx_data[r][p] = '0;
      end else begin
        source[e].drive(cycle, valid, eop, vc, data);
        rx_valid[r][p] = valid;
        rx_eop[r][p] = eop;
        rx_vc[r][p] = vc;
        rx_data[r][p] = data;
      end
      tx_credit[r][p] = sink[e].drive(cycle);
    end
  endtask

  task automatic control_resets();
    int first;
    if (episode_pending) begin
      first = (assert_at[0] < assert_at[1]) ? assert_at[0] : assert_at[1];
      if (cycle == first) start_episode();
    end
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      if (episode_pending && cycle == assert_at[r]) begin
        in_reset[r] = 1;
        reset_seen[r] = 1;
        reset_cycle0[r] = cycle;
        reset_length[r] = assert_length[r];
        release_cycle[r] = cycle + assert_length[r];
        model[r].reset();
        ahb_master[r].reset(release_cycle[r]);
        ahb_checker[r].reset_assert(cycle, assert_length[r]);
      end
      if (in_reset[r]) begin
        if (cycle < release_cycle[r]) begin
          rst_n[r] = 1'b0;
        end else begin
          rst_n[r] = 1'b1;
          in_reset[r] = 0;
        end
      end
    end
    if (episode_pending && cycle >= assert_at[0] && cycle >= assert_at[1]) episode_pending = 0;
  endtask

  // Every block linked to the routers is reset with them, so the whole bench starts over
  task automatic start_episode();
    int r;
    scoreboard.flush();
    requests_on = 0;
    for (int i = 0; i < NUM_ROUTERS; i++) planned_release[i] = assert_at[i] + assert_length[i];
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      r = router_of(e);
      if (media[e] != null) begin
        media[e].respond = respond_after_reset[e];
        media[e].reset(assert_at[r] + assert_length[r] + FIRST_CREDIT_AFTER_RELEASE);
      end else begin
        source[e].reset();
        sink[e].reset(assert_at[r] + assert_length[r] + FIRST_CREDIT_AFTER_RELEASE);
      end
      sink[e].hold = hold_after_reset[e];
    end
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        link_slots[d][v] = 0;
        link_credits[d][v] = 0;
      end
    end
  endtask

  // Reset table at the pins of one router, the twin port included
  task automatic check_reset_pins(int r);
    bit valid_now;
    logic [7:0] credit_now;
    if (!reset_seen[r]) return;
    for (int p = 0; p < NUM_PORTS; p++) begin
      valid_now = (p == PORT_TWIN) ? link_valid[r] : tx_valid[r][p];
      credit_now = (p == PORT_TWIN) ? link_credit[r] : rx_credit[r][p];
      if (cycle >= reset_cycle0[r] + RESET_STAGES + 1) begin
        if ($isunknown(valid_now) || $isunknown(credit_now)) begin
          rtr_log::error($sformatf("router %0d port %0d: valid or credit unknown after reset", r, p));
        end
      end
      if (cycle >= reset_cycle0[r] + RESET_STAGES + 1 && cycle <= release_cycle[r] + RESET_STAGES) begin
        if (valid_now !== 1'b0) rtr_log::error($sformatf("router %0d port %0d: valid during reset", r, p));
      end
      if (cycle >= reset_cycle0[r] + RESET_STAGES + 1 && cycle < release_cycle[r] + FIRST_CREDIT_AFTER_RELEASE) begin
        if (credit_now !== 8'h00) begin
          rtr_log::error($sformatf("router %0d port %0d: credit %b before the first credit cycle", r, p, credit_now));
        end
      end
      if (cycle >= release_cycle[r] + FIRST_CREDIT_AFTER_RELEASE &&
          cycle < release_cycle[r] + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 1) begin
        if (credit_now !== 8'hFF) begin
          rtr_log::error($sformatf("router %0d port %0d: credit %b in reserve issue cycle %0d", r, p, credit_now,
                                   cycle - release_cycle[r] - FIRST_CREDIT_AFTER_RELEASE));
        end
      end
    end
  endtask

  // Fields of every output of one router, the twin link included, are 0 while its valid is 0
  // Before revision 3 the sideband stages drain the last grants in cycles 3 to 6 after rst_n falls, so
  // those four cycles are left out there, as in the main bench.
  task automatic check_idle_fields(int r);
    int since_reset;
    logic valid_now;
    logic eop_now;
    logic [2:0] vc_now;
    logic [127:0] data_now;
    string ports;
    if (!reset_seen[r]) return;
    since_reset = cycle - reset_cycle0[r];
    if (since_reset >= RESET_STAGES + 1) idle_fields_armed[r] = 1;
    if (!idle_fields_armed[r]) return;
    if (!idle_fields_in_reset && since_reset >= RESET_STAGES + 1 &&
        since_reset <= RESET_STAGES + 1 + POPPED_IN_FLIGHT) begin
      return;
    end
    ports = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      valid_now = (p == PORT_TWIN) ? link_valid[r] : tx_valid[r][p];
      eop_now = (p == PORT_TWIN) ? link_eop[r] : tx_eop[r][p];
      vc_now = (p == PORT_TWIN) ? link_vc[r] : tx_vc[r][p];
      data_now = (p == PORT_TWIN) ? link_data[r] : tx_data[r][p];
      if (valid_now !== 1'b0) continue;
      if (eop_now !== 1'b0 || vc_now !== 3'd0 || data_now !== '0) begin
        ports = {ports, $sformatf(" port %0d (eop %b vc %0d data %h)", p, eop_now, vc_now, data_now)};
      end
    end
    if (ports == "") return;
    rtr_log::error($sformatf("router %0d: tx fields not 0 while tx_valid is 0, cycle %0d after rst_n fell:%s", r,
                             since_reset, ports));
  endtask

  // Count the link from each sender's own release, so that a credit lost by a router still in reset shows up
  task automatic monitor_link();
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      if (running(d) && link_valid[d] === 1'b1) begin
        link_slots[d][link_vc[d]]++;
        link_last_activity = cycle;
        if (link_slots[d][link_vc[d]] > link_credits[d][link_vc[d]]) begin
          rtr_log::error($sformatf("router %0d sent slot %0d on VC %0d over the twin link with %0d credits", d,
                                   link_slots[d][link_vc[d]], link_vc[d], link_credits[d][link_vc[d]]));
        end
      end
      if (running(1 - d)) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (link_credit[1 - d][v] === 1'b1) begin
            link_credits[d][v]++;
            link_last_activity = cycle;
          end
        end
      end
    end
  endtask

  task automatic refill_requests();
    rtr_packet packet;
    if (!requests_on) return;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      if (media[e] != null || request_target_count[e] == 0) continue;
      for (int v = 0; v < 4; v++) begin
        while (source[e].queue[v].size() < 2) begin
          packet = new(e, v, request_targets[e][rng.below(request_target_count[e])], rng.range(1, 2), rng);
          request_tag = (request_tag + 1) % 256;
          packet.slot[0][55:48] = 8'(e);
          packet.slot[0][63:56] = 8'(request_tag);
          source[e].push(packet);
        end
      end
    end
  endtask

  // Waits, register access and traffic
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic reg_access(int r, rtr_ahb_op op);
    int start = cycle;
    ahb_master[r].push(op);
    while (!op.done) begin
      if (cycle - start > 400) begin
        rtr_log::error($sformatf("router %0d: AHB access to 0x%03h never completed", r, op.address));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic reg_write(int r, logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    rtr_ahb_op op = new(address, 1, data);
    reg_access(r, op);
    if (op.error != expect_error) begin
      rtr_log::error($sformatf("router %0d: AHB write 0x%08h to 0x%03h: %s", r, data, address,
                               op.error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_expect(int r, logic [11:0] address, logic [31:0] expected, string what);
    rtr_ahb_op op = new(address, 0, 32'h0);
    reg_access(r, op);
    if (op.error || op.rdata !== expected) begin
      rtr_log::error($sformatf("router %0d: %s reads %0d, expected %0d", r, what, op.rdata, expected));
    end
  endtask

  // Routes: local endpoints to their ports, the twin's endpoints over the link
  task automatic configure(int r, int reserve);
    rtr_ahb_op op;
    op = new(ADDR_INFO, 0, 32'h0);
    reg_access(r, op);
    if (op.rdata[31:8] != 24'(REVISION)) begin
      rtr_log::error($sformatf("router %0d: INFO reads 0x%08h, expected revision %0d in bits 15:8", r, op.rdata,
                               REVISION));
    end
    model[r].depth = int'(op.rdata[7:0]);
    admission[r].depth = model[r].depth;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      reg_write(r, ADDR_ROUTE + 12'(4 * e), (router_of(e) == r) ? 32'(port_of(e)) : 32'(PORT_TWIN));
    end
    if (reserve >= 0) begin
      for (int v = 0; v < NUM_VCS; v++) reg_write(r, ADDR_VC_RESERVE + 12'(4 * v), 32'(reserve));
    end
  endtask

  task automatic configure_both(int reserve);
    fork
      configure(0, reserve);
      configure(1, reserve);
    join
  endtask

  // One reset episode; with settle, check the reserve issue on every input of both routers
  task automatic reset_episode(int offset_a, int length_a, int offset_b, int length_b, bit settle = 1);
    int latest;
    int start = cycle + 2;
    assert_at[0] = start + offset_a;
    assert_at[1] = start + offset_b;
    assert_length[0] = length_a;
    assert_length[1] = length_b;
    episode_pending = 1;
    rtr_log::info($sformatf("reset A in cycles %0d to %0d and B in cycles %0d to %0d", assert_at[0],
                            assert_at[0] + length_a - 1, assert_at[1], assert_at[1] + length_b - 1));
    while (episode_pending) @(posedge clk);
    latest = (release_cycle[0] > release_cycle[1]) ? release_cycle[0] : release_cycle[1];
    wait_until(latest + FIRST_CREDIT_AFTER_RELEASE + VC_RESERVE_RESET + 1 + 10);
    if (!settle) return;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (source[e].credits_seen[v] != VC_RESERVE_RESET + 1) begin
          rtr_log::error($sformatf("endpoint %0d VC %0d: %0d credits after reset, expected %0d", e, v,
                                   source[e].credits_seen[v], VC_RESERVE_RESET + 1));
        end
      end
    end
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credits[d][v] != VC_RESERVE_RESET + 1) begin
          rtr_log::error($sformatf("router %0d gave router %0d %0d credits on VC %0d over the link, expected %0d",
                                   1 - d, d, link_credits[d][v], v, VC_RESERVE_RESET + 1));
        end
      end
    end
  endtask

  function automatic bit network_busy();
    if (scoreboard.outstanding() > 0) return 1;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      if (!source[e].idle()) return 1;
      if (media[e] != null && media[e].backlog() > 0) return 1;
    end
    return 0;
  endfunction

  task automatic wait_drain(int timeout, string what);
    int start = cycle;
    int quiet = 0;
    bit credit_quiet;
    while (quiet < 20) begin
      credit_quiet = (cycle - link_last_activity > 12);
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        if (source[e].last_credit_cycle >= cycle - 12) credit_quiet = 0;
      end
      quiet = (!network_busy() && credit_quiet) ? quiet + 1 : 0;
      if (cycle - start > timeout) begin
        rtr_log::error($sformatf("%s: traffic did not drain within %0d cycles (%0d slots outstanding)", what,
                                 timeout, scoreboard.outstanding()));
        scoreboard.report_missing(6);
        return;
      end
      @(posedge clk);
    end
  endtask

  // Every VC of every link keeps its reserve after draining, and nothing stays buffered
  task automatic check_quiescent(string what);
    int measured [NUM_VCS];
    string message;
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      admission[r].configure(model[r]);
      for (int k = 0; k < 4; k++) begin
        int e = 4 * r + k;
        for (int v = 0; v < NUM_VCS; v++) measured[v] = source[e].out_credits(v);
        message = admission[r].drained_error(measured);
        if (message != "") rtr_log::error($sformatf("%s: router %0d port %0d: %s", what, r, port_of(e), message));
      end
      for (int v = 0; v < NUM_VCS; v++) measured[v] = link_credits[1 - r][v] - link_slots[1 - r][v];
      message = admission[r].drained_error(measured);
      if (message != "") rtr_log::error($sformatf("%s: router %0d twin input: %s", what, r, message));
    end
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        reg_expect(r, ADDR_OCCUPANCY + 12'(4 * p), 32'h0, $sformatf("%s: OCCUPANCY[%0d]", what, p));
      end
    end
  endtask

  // Crossing reads: each router's requesters read from the other router's media
  task automatic run_requests(int cycles, int stall_limit, string what);
    int start = cycle;
    int issued;
    int answered;
    int sent_before [NUM_ENDPOINTS];
    int received_before [NUM_ENDPOINTS];
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      sent_before[e] = source[e].packets_sent;
      received_before[e] = sink[e].packets_received;
    end
    last_response_cycle = cycle;
    requests_on = 1;
    while (cycle < start + cycles) begin
      if (cycle - last_response_cycle > stall_limit) begin
        rtr_log::error($sformatf("%s: no response arrived for %0d cycles", what, stall_limit));
        break;
      end
      @(posedge clk);
    end
    requests_on = 0;
    wait_drain(10000, what);
    issued = 0;
    answered = 0;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      if (media[e] != null) continue;
      issued += source[e].packets_sent - sent_before[e];
      answered += sink[e].packets_received - received_before[e];
      if (source[e].packets_sent - sent_before[e] != sink[e].packets_received - received_before[e]) begin
        rtr_log::error($sformatf("%s: endpoint %0d issued %0d reads and got %0d responses", what, e,
                                 source[e].packets_sent - sent_before[e], sink[e].packets_received - received_before[e]));
      end
    end
    rtr_log::info($sformatf("%s: %0d reads issued, %0d answered, %0d cycles", what, issued, answered,
                            cycle - start));
  endtask

  function automatic void set_crossing_targets(bit all_media);
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      request_target_count[e] = 0;
      if (media[e] != null) continue;
      for (int m = 0; m < NUM_ENDPOINTS; m++) begin
        if (media[m] == null || router_of(m) == router_of(e)) continue;
        if (!all_media && m % 4 != 3) continue;
        request_targets[e][request_target_count[e]] = m;
        request_target_count[e]++;
      end
    end
  endfunction

  // Every credit given over the link is counted: with no pool and blocked sinks, each router sends exactly
  // as many slots as the twin granted
  task automatic credit_probe(string what);
    int reserve;
    int held_before [NUM_ROUTERS][NUM_VCS];
    int start;
    rtr_packet packet;
    reserve = (model[0].depth - 8) / NUM_VCS;
    fork
      for (int v = 0; v < NUM_VCS; v++) reg_write(0, ADDR_VC_RESERVE + 12'(4 * v), 32'(reserve));
      for (int v = 0; v < NUM_VCS; v++) reg_write(1, ADDR_VC_RESERVE + 12'(4 * v), 32'(reserve));
    join
    wait_cycles(40);
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        held_before[d][v] = link_credits[d][v] - link_slots[d][v];
        if (held_before[d][v] != reserve + 1) begin
          rtr_log::error($sformatf("%s: router %0d holds %0d credits for VC %0d of the link, expected %0d", what, d,
                                   held_before[d][v], v, reserve + 1));
        end
      end
    end
    for (int i = 0; i < 40; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        packet = new(0, v, 6, 1, rng);
        source[0].push(packet);
        packet = new(4, v, 2, 1, rng);
        source[4].push(packet);
      end
    end
    start = cycle;
    link_last_activity = cycle;
    while (cycle - link_last_activity < 60) begin
      if (cycle - start > 3000) break;
      @(posedge clk);
    end
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credits[d][v] != link_slots[d][v]) begin
          rtr_log::error($sformatf("%s: router %0d sent %0d slots on VC %0d of the link against %0d credits", what,
                                   d, link_slots[d][v], v, link_credits[d][v]));
        end
      end
    end
    rtr_log::info($sformatf("%s: link VC 0 carried %0d and %0d slots, one per credit", what, link_slots[0][0],
                            link_slots[1][0]));
    sink[2].hold = 8'h00;
    sink[6].hold = 8'h00;
    wait_drain(4000, what);
  endtask

  task automatic prepare_probe_sinks();
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      hold_after_reset[e] = 8'h00;
      respond_after_reset[e] = 1;
    end
    hold_after_reset[2] = 8'hFF;
    hold_after_reset[6] = 8'hFF;
    respond_after_reset[2] = 0;
    respond_after_reset[6] = 0;
  endtask

  // DR-9: crossing reads with every reserve at 0 keep making progress
  task automatic test_crossing();
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
    configure_both(0);
    set_crossing_targets(1);
    run_requests(4000, 2000, "crossing reads, reserves at 0");
    check_quiescent("crossing reads");
  endtask

  // DR-7: B leaves reset some cycles after A, then every link credit is still counted
  task automatic test_release_skew(int skew);
    prepare_probe_sinks();
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES + skew);
    configure_both(-1);
    credit_probe($sformatf("release skew %0d", skew));
    set_crossing_targets(0);
    run_requests(800, 2000, $sformatf("reads after release skew %0d", skew));
    check_quiescent($sformatf("release skew %0d", skew));
  endtask

  // R2-1: assertion and release skewed at the minimum length, in mid-traffic
  task automatic test_assert_skew();
    prepare_probe_sinks();
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
    configure_both(-1);
    set_crossing_targets(0);
    for (int round = 0; round < 2; round++) begin
      int skew = (round == 0) ? 15 : 16;
      requests_on = 1;
      wait_cycles(200 + rng.below(40));
      rtr_log::info($sformatf("%s asserted %0d cycles before %s, 21 cycles each, in mid-traffic",
                              (round == 0) ? "A" : "B", skew, (round == 0) ? "B" : "A"));
      if (round == 0) reset_episode(0, MIN_RESET_CYCLES, skew, MIN_RESET_CYCLES);
      else reset_episode(skew, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
      configure_both(-1);
      credit_probe($sformatf("assertion skew %0d", skew));
      set_crossing_targets(0);
      run_requests(600, 2000, $sformatf("reads after assertion skew %0d", skew));
      check_quiescent($sformatf("assertion skew %0d", skew));
    end
  endtask

  // Rate of VC 5 over the link in a window
  task automatic link_rate(int warm, int window, output int count);
    int first;
    wait_cycles(warm);
    first = link_slots[0][5];
    wait_cycles(window);
    count = link_slots[0][5] - first;
  endtask

  // DR-5: one VC alone over the twin link, and the round trip measured from the reserve it needs
  task automatic test_single_vc();
    int count;
    int other;
    int window = 440;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      hold_after_reset[e] = 8'h00;
      respond_after_reset[e] = 0;
    end
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
    configure_both(-1);

    rtr_log::info("VC 5 alone from ll0 of A to mc1 of B");
    for (int i = 0; i < 3000; i++) begin
      rtr_packet packet = new(0, 5, 7, 1 + (i % 4), rng);
      source[0].push(packet);
    end
    link_rate(80, window, count);
    rtr_log::info($sformatf("twin link VC 5: %0d slots in %0d cycles", count, window));
    if (count < window) rtr_log::error($sformatf("VC 5 alone carried %0d slots in %0d cycles over the link", count,
                                                 window));

    // Leave VC 5 of B's twin input only its own reserve, with no pool or class room
    for (int reserve = 11; reserve >= 10; reserve--) begin
      int expected = window * reserve / 11;
      reg_write(1, ADDR_VC_RESERVE + 12'h14, 32'(reserve - 1));
      other = (model[1].depth - 8 - (reserve - 1)) / (NUM_VCS - 1);
      for (int v = 0; v < NUM_VCS; v++) if (v != 5) reg_write(1, ADDR_VC_RESERVE + 12'(4 * v), 32'(other));
      reg_write(1, ADDR_CLASS_RESERVE, 32'(model[1].depth - 8 - (reserve - 1) - (NUM_VCS - 1) * other));
      link_rate(120, window, count);
      rtr_log::info($sformatf("twin link VC 5 with a reserve of %0d credits: %0d slots in %0d cycles", reserve,
                              count, window));
      if (count < expected - 2 || count > expected + 2) begin
        rtr_log::error($sformatf("VC 5 with %0d credits carried %0d slots in %0d cycles, a round trip of 11 gives %0d",
                                 reserve, count, window, expected));
      end
    end
    for (int v = 0; v < NUM_VCS; v++) source[0].queue[v].delete();
    wait_cycles(20);
    wait_drain(4000, "single VC");
  endtask

  // Slots that crossed the link from router d so far
  function automatic int link_total(int d);
    int count = 0;
    for (int v = 0; v < NUM_VCS; v++) count += link_slots[d][v];
    return count;
  endfunction

  task automatic read_discarded(int r, output int count);
    rtr_ahb_op op = new(ADDR_DISCARDED + 12'h8, 0, 32'h0);
    reg_access(r, op);
    count = int'(op.rdata);
  endtask

  // REV1-1: both tables send one destination across
  task automatic test_twin_loop();
    int loop_dest = 9;
    int lengths [3] = '{1, 4, 8};
    int loop_slots;
    int held_before [NUM_ROUTERS][NUM_VCS];
    int crossed_before [NUM_ROUTERS];
    int crossed [NUM_ROUTERS];
    int discarded [NUM_ROUTERS];
    int window_start [NUM_ROUTERS];
    rtr_packet packet;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      hold_after_reset[e] = 8'h00;
      respond_after_reset[e] = 0;
    end
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
    configure_both(-1);
    fork
      reg_write(0, ADDR_ROUTE + 12'(4 * loop_dest), 32'(PORT_TWIN));
      reg_write(1, ADDR_ROUTE + 12'(4 * loop_dest), 32'(PORT_TWIN));
    join
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      crossed_before[d] = link_total(d);
      for (int v = 0; v < NUM_VCS; v++) held_before[d][v] = link_credits[d][v] - link_slots[d][v];
    end

    // Send packets to the loop destination from ll0 of A and ll1 of B, and a crossing read beside them
    rtr_log::info($sformatf("revision %0d: both tables send destination %0d across, 13 slots from each router",
                            REVISION, loop_dest));
    loop_slots = 0;
    foreach (lengths[i]) begin
      packet = new(0, 1, loop_dest, lengths[i], rng);
      source[0].push(packet);
      packet = new(5, 6, loop_dest, lengths[i], rng);
      source[5].push(packet);
      loop_slots += lengths[i];
    end
    packet = new(0, 2, 7, 3, rng);
    source[0].push(packet);
    packet = new(5, 2, 2, 3, rng);
    source[5].push(packet);

    if (REVISION >= 1) begin
      wait_cycles(400);
      for (int d = 0; d < NUM_ROUTERS; d++) begin
        crossed[d] = link_total(d) - crossed_before[d];
        read_discarded(1 - d, discarded[1 - d]);
        rtr_log::info($sformatf("router %0d sent %0d slots across, router %0d discarded %0d at its twin input", d,
                                crossed[d], 1 - d, discarded[1 - d]));
        if (crossed[d] != loop_slots + 3) begin
          rtr_log::error($sformatf("router %0d sent %0d slots across, expected %0d: each loop slot crosses once", d,
                                   crossed[d], loop_slots + 3));
        end
        if (discarded[1 - d] != loop_slots) begin
          rtr_log::error($sformatf("router %0d discarded %0d slots at its twin input, expected %0d", 1 - d,
                                   discarded[1 - d], loop_slots));
        end
      end
      wait_drain(3000, "twin loop");
    end else begin
      // Revision 0 sends the tw U-turn back, so the packets must still be crossing long after
      wait_cycles(600);
      for (int d = 0; d < NUM_ROUTERS; d++) window_start[d] = link_total(d);
      wait_cycles(200);
      for (int d = 0; d < NUM_ROUTERS; d++) begin
        crossed[d] = link_total(d) - window_start[d];
        read_discarded(d, discarded[d]);
        rtr_log::info($sformatf("router %0d sent %0d slots across in 200 cycles, 600 cycles after the last was sent",
                                d, crossed[d]));
        if (crossed[d] < loop_slots) begin
          rtr_log::error($sformatf("router %0d sent %0d slots across in 200 cycles, the %0d loop slots should still circulate",
                                   d, crossed[d], loop_slots));
        end
        if (discarded[d] != 0) rtr_log::error($sformatf("router %0d discarded %0d slots", d, discarded[d]));
      end

      // Stop the loop with an unrouted entry in B, where every loop slot then ends discarded once
      rtr_log::info($sformatf("ROUTE[%0d] of B made 7, so the circulating packets end at B's twin input", loop_dest));
      reg_write(1, ADDR_ROUTE + 12'(4 * loop_dest), 32'd7);
      wait_drain(3000, "twin loop stopped");
      read_discarded(0, discarded[0]);
      read_discarded(1, discarded[1]);
      rtr_log::info($sformatf("twin inputs discarded %0d in A and %0d in B", discarded[0], discarded[1]));
      if (discarded[0] != 0 || discarded[1] != 2 * loop_slots) begin
        rtr_log::error($sformatf("twin inputs discarded %0d in A and %0d in B, expected 0 and %0d", discarded[0],
                                 discarded[1], 2 * loop_slots));
      end
    end

    // Every link credit back with its sender
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credits[d][v] - link_slots[d][v] != held_before[d][v]) begin
          rtr_log::error($sformatf("router %0d holds %0d credits for VC %0d of the link after the loop, expected %0d",
                                   d, link_credits[d][v] - link_slots[d][v], v, held_before[d][v]));
        end
      end
    end
    check_quiescent("twin loop");
  endtask

  // Route-table lock on router A alone, with traffic crossing both ways
  task automatic test_twin_lock();
    int unused_dest = 10;
    int discards;
    int crossed_before [NUM_ROUTERS];
    int expected_crossing [NUM_ROUTERS];
    int held_before [NUM_ROUTERS][NUM_VCS];
    bit locks = REVISION >= 2;
    rtr_packet packet;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      hold_after_reset[e] = 8'h00;
      respond_after_reset[e] = 0;
    end
    reset_episode(0, MIN_RESET_CYCLES, 0, MIN_RESET_CYCLES);
    configure_both(-1);

    if (locks) rtr_log::info($sformatf("revision %0d: CONTROL write of 1 locks the table of router A", REVISION));
    else rtr_log::info($sformatf("revision %0d: CONTROL write of 1 to router A gets ERROR", REVISION));
    reg_write(0, ADDR_CONTROL, 32'h1, !locks);
    if (locks) begin
      reg_expect(0, ADDR_CONTROL, 32'h1, "CONTROL of A");
      reg_expect(1, ADDR_CONTROL, 32'h0, "CONTROL of B");
    end

    // A's refused write leaves its entry unrouted, while B's write is applied
    reg_write(0, ADDR_ROUTE + 12'(4 * unused_dest), 32'(PORT_TWIN), locks);
    reg_write(1, ADDR_ROUTE + 12'(4 * unused_dest), 32'd4);
    reg_expect(0, ADDR_ROUTE + 12'(4 * unused_dest), locks ? 32'd7 : 32'(PORT_TWIN), "ROUTE[10] of A");
    reg_expect(1, ADDR_ROUTE + 12'(4 * unused_dest), 32'd4, "ROUTE[10] of B");
    source[0].endpoint_of_dest[unused_dest] = locks ? -1 : 7;

    for (int d = 0; d < NUM_ROUTERS; d++) begin
      crossed_before[d] = link_total(d);
      expected_crossing[d] = 0;
      for (int v = 0; v < NUM_VCS; v++) held_before[d][v] = link_credits[d][v] - link_slots[d][v];
    end

    // Traffic both ways, and refused writes to A's entries while it flows
    rtr_log::info("crossing traffic while A refuses writes that would turn it around");
    discards = 0;
    for (int i = 0; i < 24; i++) begin
      int length = 1 + i % 4;
      packet = new(0, i % NUM_VCS, 4 + i % 4, length, rng);
      source[0].push(packet);
      expected_crossing[0] += length;
      packet = new(1, (i + 3) % NUM_VCS, i % 2, length, rng);
      source[1].push(packet);
      packet = new(5, (i + 5) % NUM_VCS, i % 4, length, rng);
      source[5].push(packet);
      expected_crossing[1] += length;
      if (i % 6 == 0) begin
        packet = new(0, 7, unused_dest, 2, rng);
        source[0].push(packet);
        if (locks) discards += 2;
        else expected_crossing[0] += 2;
      end
    end
    wait_cycles(30);
    if (locks) begin
      reg_write(0, ADDR_ROUTE + 12'h10, 32'h0, 1);
      reg_write(0, ADDR_ROUTE + 12'h1C, 32'h1, 1);
      reg_write(0, ADDR_ROUTE, 32'(PORT_TWIN), 1);
      reg_write(0, ADDR_ROUTE + 12'h4, 32'h7, 1);
      if (source[0].idle() && source[5].idle()) rtr_log::error("traffic had ended before the refused writes did");
    end
    wait_drain(4000, "twin lock");
    source[0].endpoint_of_dest[unused_dest] = unused_dest;

    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      reg_expect(0, ADDR_ROUTE + 12'(4 * e), (router_of(e) == 0) ? 32'(port_of(e)) : 32'(PORT_TWIN),
                 $sformatf("ROUTE[%0d] of A after the refused writes", e));
    end
    for (int d = 0; d < NUM_ROUTERS; d++) begin
      rtr_log::info($sformatf("router %0d sent %0d slots across, expected %0d", d, link_total(d) - crossed_before[d],
                              expected_crossing[d]));
      if (link_total(d) - crossed_before[d] != expected_crossing[d]) begin
        rtr_log::error($sformatf("router %0d sent %0d slots across, expected %0d", d,
                                 link_total(d) - crossed_before[d], expected_crossing[d]));
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credits[d][v] - link_slots[d][v] != held_before[d][v]) begin
          rtr_log::error($sformatf("router %0d holds %0d credits for VC %0d of the link, expected %0d", d,
                                   link_credits[d][v] - link_slots[d][v], v, held_before[d][v]));
        end
      end
    end
    reg_expect(0, ADDR_DISCARDED, 32'(discards), "DISCARDED[0] of A");
    check_quiescent("twin lock");
  endtask

  initial begin
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      rst_n[r] = 1'b0;
      in_reset[r] = 0;
      reset_seen[r] = 0;
      release_cycle[r] = 0;
      planned_release[r] = 0;
      reset_cycle0[r] = 0;
      ahb_hsel[r] = 1'b0;
      ahb_haddr[r] = '0;
      ahb_htrans[r] = 2'b00;
      ahb_hwrite[r] = 1'b0;
      ahb_hsize[r] = 3'b010;
      ahb_hwdata[r] = '0;
      ahb_hready[r] = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        rx_valid[r][p] = 1'b0;
        rx_eop[r][p] = 1'b0;
        rx_vc[r][p] = 3'd0;
        rx_data[r][p] = '0;
        tx_credit[r][p] = 8'h00;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rtr_log::test_name = test_name;
    rng = new(longint'(seed));
    scoreboard = new(NUM_ENDPOINTS, NUM_ENDPOINTS);
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      model[r] = new(BUFFER_DEPTH);
      admission[r] = new(BUFFER_DEPTH);
      ahb_master[r] = new(rng);
      ahb_checker[r] = new(model[r]);
    end
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      hold_after_reset[e] = 8'h00;
      respond_after_reset[e] = 1;
      request_target_count[e] = 0;
      if (e % 4 >= 2) begin
        media[e] = new(e, port_of(e), rng, scoreboard, model[router_of(e)]);
        source[e] = media[e].outbound;
        sink[e] = media[e].inbound;
      end else begin
        media[e] = null;
        source[e] = new(e, port_of(e), rng, scoreboard, model[router_of(e)]);
        sink[e] = new(e, rng, scoreboard);
      end
      source[e].use_model_route = 0;
      for (int d = 0; d < NUM_ENDPOINTS; d++) source[e].endpoint_of_dest[d] = d;
    end
    @(posedge clk);
    started = 1;
    rtr_log::info($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));
    case (test_name)
      "crossing": test_crossing();
      "release_skew_1": test_release_skew(1);
      "release_skew_2": test_release_skew(2);
      "release_skew_15": test_release_skew(15);
      "assert_skew": test_assert_skew();
      "single_vc": test_single_vc();
      "twin_loop": test_twin_loop();
      "twin_lock": test_twin_lock();
      default: rtr_log::error($sformatf("unknown run %s", test_name));
    endcase
    rtr_log::info($sformatf("done after %0d cycles", cycle));
    rtr_log::finish();
  end

endmodule
