// Five-port fabric router

module fabric_router
  import rtr_pkg::*;
#(
  parameter int BUFFER_DEPTH = 112
) (
  // Clocks, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Link-layer port 0
  input  logic ll0_rx_valid,
  input  logic ll0_rx_eop,
  input  logic [2:0] ll0_rx_vc,
  input  logic [127:0] ll0_rx_data,
  output logic [7:0] ll0_rx_credit,
  output logic ll0_tx_valid,
  output logic ll0_tx_eop,
  output logic [2:0] ll0_tx_vc,
  output logic [127:0] ll0_tx_data,
  input  logic [7:0] ll0_tx_credit,

  // Link-layer port 1
  input  logic ll1_rx_valid,
  input  logic ll1_rx_eop,
  input  logic [2:0] ll1_rx_vc,
  input  logic [127:0] ll1_rx_data,
  output logic [7:0] ll1_rx_credit,
  output logic ll1_tx_valid,
  output logic ll1_tx_eop,
  output logic [2:0] ll1_tx_vc,
  output logic [127:0] ll1_tx_data,
  input  logic [7:0] ll1_tx_credit,

  // Twin-router port
  input  logic tw_rx_valid,
  input  logic tw_rx_eop,
  input  logic [2:0] tw_rx_vc,
  input  logic [127:0] tw_rx_data,
  output logic [7:0] tw_rx_credit,
  output logic tw_tx_valid,
  output logic tw_tx_eop,
  output logic [2:0] tw_tx_vc,
  output logic [127:0] tw_tx_data,
  input  logic [7:0] tw_tx_credit,

  // Media-controller port 0
  input  logic mc0_rx_valid,
  input  logic mc0_rx_eop,
  input  logic [2:0] mc0_rx_vc,
  input  logic [127:0] mc0_rx_data,
  output logic [7:0] mc0_rx_credit,
  output logic mc0_tx_valid,
  output logic mc0_tx_eop,
  output logic [2:0] mc0_tx_vc,
  output logic [127:0] mc0_tx_data,
  input  logic [7:0] mc0_tx_credit,

  // Media-controller port 1
  input  logic mc1_rx_valid,
  input  logic mc1_rx_eop,
  input  logic [2:0] mc1_rx_vc,
  input  logic [127:0] mc1_rx_data,
  output logic [7:0] mc1_rx_credit,
  output logic mc1_tx_valid,
  output logic mc1_tx_eop,
  output logic [2:0] mc1_tx_vc,
  output logic [127:0] mc1_tx_data,
  input  logic [7:0] mc1_tx_credit,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  // Select the test clock
  logic core_clk;

  rtr_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  // Derive the internal reset
  logic reset;

  rtr_reset_pipe u_reset_pipe (
    .clk(core_clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // Scan chains are stitched in the layout
  logic [15:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Gather the ports in index order
  logic [NUM_PORTS-1:0] rx_valid;
  logic [NUM_PORTS-1:0] rx_eop;
  logic [NUM_PORTS-1:0][2:0] rx_vc;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0] rx_data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] rx_credit;
  logic [NUM_PORTS-1:0] tx_valid;
  logic [NUM_PORTS-1:0] tx_eop;
  logic [NUM_PORTS-1:0][2:0] tx_vc;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0] tx_data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] tx_credit;

  assign rx_valid[PORT_LL0] = ll0_rx_valid;
  assign rx_eop[PORT_LL0] = ll0_rx_eop;
  assign rx_vc[PORT_LL0] = ll0_rx_vc;
  assign rx_data[PORT_LL0] = ll0_rx_data;
  assign tx_credit[PORT_LL0] = ll0_tx_credit;
  assign ll0_rx_credit = rx_credit[PORT_LL0];
  assign ll0_tx_valid = tx_valid[PORT_LL0];
  assign ll0_tx_eop = tx_eop[PORT_LL0];
  assign ll0_tx_vc = tx_vc[PORT_LL0];
  assign ll0_tx_data = tx_data[PORT_LL0];

  assign rx_valid[PORT_LL1] = ll1_rx_valid;
  assign rx_eop[PORT_LL1] = ll1_rx_eop;
  assign rx_vc[PORT_LL1] = ll1_rx_vc;
  assign rx_data[PORT_LL1] = ll1_rx_data;
  assign tx_credit[PORT_LL1] = ll1_tx_credit;
  assign ll1_rx_credit = rx_credit[PORT_LL1];
  assign ll1_tx_valid = tx_valid[PORT_LL1];
  assign ll1_tx_eop = tx_eop[PORT_LL1];
  assign ll1_tx_vc = tx_vc[PORT_LL1];
  assign ll1_tx_data = tx_data[PORT_LL1];

  assign rx_valid[PORT_TW] = tw_rx_valid;
  assign rx_eop[PORT_TW] = tw_rx_eop;
  assign rx_vc[PORT_TW] = tw_rx_vc;
  assign rx_data[PORT_TW] = tw_rx_data;
  assign tx_credit[PORT_TW] = tw_tx_credit;
  assign tw_rx_credit = rx_credit[PORT_TW];
  assign tw_tx_valid = tx_valid[PORT_TW];
  assign tw_tx_eop = tx_eop[PORT_TW];
  assign tw_tx_vc = tx_vc[PORT_TW];
  assign tw_tx_data = tx_data[PORT_TW];

  assign rx_valid[PORT_MC0] = mc0_rx_valid;
  assign rx_eop[PORT_MC0] = mc0_rx_eop;
  assign rx_vc[PORT_MC0] = mc0_rx_vc;
  assign rx_data[PORT_MC0] = mc0_rx_data;
  assign tx_credit[PORT_MC0] = mc0_tx_credit;
  assign mc0_rx_credit = rx_credit[PORT_MC0];
  assign mc0_tx_valid = tx_valid[PORT_MC0];
  assign mc0_tx_eop = tx_eop[PORT_MC0];
  assign mc0_tx_vc = tx_vc[PORT_MC0];
  assign mc0_tx_data = tx_data[PORT_MC0];

  assign rx_valid[PORT_MC1] = mc1_rx_valid;
  assign rx_eop[PORT_MC1] = mc1_rx_eop;
  assign rx_vc[PORT_MC1] = mc1_rx_vc;
  assign rx_data[PORT_MC1] = mc1_rx_data;
  assign tx_credit[PORT_MC1] = mc1_tx_credit;
  assign mc1_rx_credit = rx_credit[PORT_MC1];
  assign mc1_tx_valid = tx_valid[PORT_MC1];
  assign mc1_tx_eop = tx_eop[PORT_MC1];
  assign mc1_tx_vc = tx_vc[PORT_MC1];
  assign mc1_tx_data = tx_data[PORT_MC1];

  // Configuration and status
  logic [ROUTE_ENTRIES-1:0][PORT_BITS-1:0] route_table;
  logic [NUM_VCS-1:0][WEIGHT_BITS-1:0] weight;
  logic [NUM_VCS-1:0][AGE_BITS-1:0] age_limit;
  logic [NUM_VCS-1:0][RESERVE_BITS-1:0] vc_reserve;
  logic [NUM_CLASSES-1:0][RESERVE_BITS-1:0] class_reserve;
  logic signed [2:0] threshold;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] occupancy;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] starve_event;
  logic [NUM_PORTS-1:0] discard_event;

  rtr_ahb_regs #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_ahb_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .reset(reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .route_table(route_table),
    .weight(weight),
    .age_limit(age_limit),
    .vc_reserve(vc_reserve),
    .class_reserve(class_reserve),
    .threshold(threshold),
    .occupancy(occupancy),
    .starve_event(starve_event),
    .discard_event(discard_event)
  );

  // Input side of every port
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] head_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0] head_route;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] head_eop;
  logic [NUM_PORTS-1:0] grant_valid;
  logic [NUM_PORTS-1:0][2:0] grant_vc;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0] read_data;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic slot_valid;
    logic [2:0] slot_vc;
    logic slot_eop;
    logic [PORT_BITS-1:0] slot_route;
    logic slot_routed;
    logic [SLOT_BITS-1:0] slot_data;

    rtr_input_unit #(
      .PORT(p)
    ) u_input (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .rx_valid(rx_valid[p]),
      .rx_eop(rx_eop[p]),
      .rx_vc(rx_vc[p]),
      .rx_data(rx_data[p]),
      .route_table(route_table),
      .slot_valid(slot_valid),
      .slot_vc(slot_vc),
      .slot_eop(slot_eop),
      .slot_route(slot_route),
      .slot_routed(slot_routed),
      .slot_data(slot_data),
      .discard_event(discard_event[p])
    );

    rtr_admission #(
      .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_admission (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .vc_reserve(vc_reserve),
      .class_reserve(class_reserve),
      .threshold(threshold),
      .arrival_valid(slot_valid),
      .arrival_vc(slot_vc),
      .arrival_routed(slot_routed),
      .departure_valid(grant_valid[p]),
      .departure_vc(grant_vc[p]),
      .credit(rx_credit[p]),
      .occupancy(occupancy[p])
    );

    rtr_buffer_manager #(
      .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_buffer (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .store_valid(slot_valid && slot_routed),
      .store_vc(slot_vc),
      .store_eop(slot_eop),
      .store_route(slot_route),
      .store_data(slot_data),
      .grant_valid(grant_valid[p]),
      .grant_vc(grant_vc[p]),
      .head_valid(head_valid[p]),
      .head_route(head_route[p]),
      .head_eop(head_eop[p]),
      .read_data(read_data[p])
    );
  end

  // Allocator, output units and crossbar
  rtr_switch u_switch (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .weight(weight),
    .age_limit(age_limit),
    .head_valid(head_valid),
    .head_route(head_route),
    .head_eop(head_eop),
    .grant_valid(grant_valid),
    .grant_vc(grant_vc),
    .starve_event(starve_event),
    .read_data(read_data),
    .tx_valid(tx_valid),
    .tx_eop(tx_eop),
    .tx_vc(tx_vc),
    .tx_data(tx_data),
    .tx_credit(tx_credit)
  );

endmodule
