// Separable switch allocator

module rtr_switch_allocator
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [NUM_VCS-1:0][AGE_BITS-1:0] age_limit,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] head_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0] head_route,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] head_eop,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_ready,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] vc_allowed,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] vc_favored,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] demand,
  output logic [NUM_PORTS-1:0] grant_valid,
  output logic [NUM_PORTS-1:0][2:0] grant_vc,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_grant,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] output_grant_vc,
  output logic [NUM_PORTS-1:0] output_grant_eop,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] starve_event
);

  localparam int NUM_HEADS = NUM_PORTS * NUM_VCS;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] route_hot;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] eligible_to;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] eligible;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] favored;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] past_limit;
  logic [NUM_HEADS-1:0][NUM_HEADS-1:0] older;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0] vc_order;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0] vc_beats;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] chosen;
  logic [NUM_PORTS-1:0] chosen_eop;
  logic [NUM_PORTS-1:0] late_request;
  logic [NUM_PORTS-1:0] favored_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] input_older;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] input_order;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] input_beats;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] pop;

  // Decode routes and check credit and ownership per head
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        for (int out = 0; out < NUM_PORTS; out++) begin
          route_hot[port][vc][out] = head_route[port][vc] == PORT_BITS'(out);
          eligible_to[port][vc][out] = head_valid[port][vc] & route_hot[port][vc][out] & credit_ready[out][vc] & vc_allowed[out][vc][port];
        end
      end
    end
  end

  // Collect eligibility, DWRR favor and demand
  always_comb begin
    demand = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        eligible[port][vc] = |eligible_to[port][vc];
        favored[port][vc] = 1'b0;
        for (int out = 0; out < NUM_PORTS; out++) begin
          favored[port][vc] = favored[port][vc] | (route_hot[port][vc][out] & vc_favored[out][vc]);
          demand[out][vc] = demand[out][vc] | eligible_to[port][vc][out];
        end
      end
    end
  end

  // Pick one VC per input: past-limit heads oldest first, then the VC that its output favors, then
  // the least recently granted
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        vc_beats[port][vc][vc] = 1'b0;
        for (int other = 0; other < vc; other++) begin
          vc_beats[port][vc][other] = ~vc_beats[port][other][vc];
        end
        for (int other = vc + 1; other < NUM_VCS; other++) begin
          if (past_limit[port][vc] != past_limit[port][other]) begin
            vc_beats[port][vc][other] = past_limit[port][vc];
          end else if (past_limit[port][vc]) begin
            vc_beats[port][vc][other] = older[port * NUM_VCS + vc][port * NUM_VCS + other];
          end else if (favored[port][vc] != favored[port][other]) begin
            vc_beats[port][vc][other] = favored[port][vc];
          end else begin
            vc_beats[port][vc][other] = vc_order[port][vc][other];
          end
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        chosen[port][vc] = eligible[port][vc];
        for (int other = 0; other < NUM_VCS; other++) begin
          if (other != vc) begin
            chosen[port][vc] = chosen[port][vc] & (~eligible[port][other] | vc_beats[port][vc][other]);
          end
        end
      end
      late_request[port] = |(eligible[port] & past_limit[port]);
      favored_request[port] = ~late_request[port] & |(eligible[port] & favored[port]);
      chosen_eop[port] = |(chosen[port] & head_eop[port]);
    end
  end

  // Route each input's choice to its output
  always_comb begin
    for (int out = 0; out < NUM_PORTS; out++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        request[out][port] = 1'b0;
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          request[out][port] = request[out][port] | (chosen[port][vc] & route_hot[port][vc][out]);
        end
      end
    end
  end

  // Compare the oldest past-limit heads of two inputs
  // The choice of an input with a late request is its oldest late eligible head, so that head is older
  // than the other input's choice exactly when no late eligible head of the other input is older.
  always_comb begin
    input_older = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int other = port + 1; other < NUM_PORTS; other++) begin
        for (int vc = 0; vc < NUM_VCS; vc++) begin
          logic head_first;
          head_first = chosen[port][vc];
          for (int other_vc = 0; other_vc < NUM_VCS; other_vc++) begin
            head_first = head_first & ~(eligible[other][other_vc] & past_limit[other][other_vc] & older[other * NUM_VCS + other_vc][port * NUM_VCS + vc]);
          end
          input_older[port][other] = input_older[port][other] | head_first;
        end
        input_older[other][port] = ~input_older[port][other];
      end
    end
  end

  // Pick one input per output: late requests oldest first, then favored requests, then the least
  // recently granted
  always_comb begin
    for (int out = 0; out < NUM_PORTS; out++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        input_beats[out][port][port] = 1'b0;
        for (int other = 0; other < port; other++) begin
          input_beats[out][port][other] = ~input_beats[out][other][port];
        end
        for (int other = port + 1; other < NUM_PORTS; other++) begin
          if (late_request[port] != late_request[other]) begin
            input_beats[out][port][other] = late_request[port];
          end else if (late_request[port]) begin
            input_beats[out][port][other] = input_older[port][other];
          end else if (favored_request[port] != favored_request[other]) begin
            input_beats[out][port][other] = favored_request[port];
          end else begin
            input_beats[out][port][other] = input_order[out][port][other];
          end
        end
      end
    end
  end

  always_comb begin
    for (int out = 0; out < NUM_PORTS; out++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        grant[out][port] = request[out][port];
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (other != port) begin
            grant[out][port] = grant[out][port] & (~request[out][other] | input_beats[out][port][other]);
          end
        end
      end
    end
  end

  // Drive the grants to the inputs and the outputs
  always_comb begin
    grant_valid = '0;
    output_grant_vc = '0;
    output_grant_eop = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant_vc[port] = '0;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        grant_vc[port] = grant_vc[port] | ({3{chosen[port][vc]}} & 3'(vc));
      end
      for (int out = 0; out < NUM_PORTS; out++) begin
        grant_valid[port] = grant_valid[port] | grant[out][port];
        output_grant_vc[out] = output_grant_vc[out] | ({NUM_VCS{grant[out][port]}} & chosen[port]);
        output_grant_eop[out] = output_grant_eop[out] | (grant[out][port] & chosen_eop[port]);
      end
      pop[port] = {NUM_VCS{grant_valid[port]}} & chosen[port];
    end
  end

  assign output_grant = grant;

  // Keep the least recently granted order per input and per output
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      for (genvar other = 0; other < NUM_VCS; other++) begin : g_other
        if (vc < other) begin : g_upper
          logic vc_first;

          always_ff @(posedge clk) begin
            if (reset) begin
              vc_first <= 1'b1;
            end else if (pop[port][other]) begin
              vc_first <= 1'b1;
            end else if (pop[port][vc]) begin
              vc_first <= 1'b0;
            end
          end

          assign vc_order[port][vc][other] = vc_first;
          assign vc_order[port][other][vc] = ~vc_first;
        end else if (vc == other) begin : g_diagonal
          assign vc_order[port][vc][other] = 1'b0;
        end
      end
    end
  end

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_output
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      for (genvar other = 0; other < NUM_PORTS; other++) begin : g_other
        if (port < other) begin : g_upper
          logic port_first;

          always_ff @(posedge clk) begin
            if (reset) begin
              port_first <= 1'b1;
            end else if (grant[out][other]) begin
              port_first <= 1'b1;
            end else if (grant[out][port]) begin
              port_first <= 1'b0;
            end
          end

          assign input_order[out][port][other] = port_first;
          assign input_order[out][other][port] = ~port_first;
        end else if (port == other) begin : g_diagonal
          assign input_order[out][port][other] = 1'b0;
        end
      end
    end
  end

  // Track head ages and their order
  rtr_switch_age u_age (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .age_limit(age_limit),
    .head_valid(head_valid),
    .pop(pop),
    .past_limit(past_limit),
    .older(older),
    .starve_event(starve_event)
  );

  // Check one grant per input and per output
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_check
    logic [NUM_PORTS-1:0] input_grants;
    logic [NUM_VCS-1:0] routed;

    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_routed
      assign routed[vc] = route_hot[port][vc] != '0;
    end

    for (genvar out = 0; out < NUM_PORTS; out++) begin : g_column
      assign input_grants[out] = grant[out][port];
    end

    assert property (@(posedge clk) disable iff (reset) (input_grants & (input_grants - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset) (grant[port] & (grant[port] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset) (chosen[port] & (chosen[port] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset) (output_grant_vc[port] & ~demand[port]) == '0);
    assert property (@(posedge clk) disable iff (reset) (head_valid[port] & ~routed) == '0);
  end

endmodule
